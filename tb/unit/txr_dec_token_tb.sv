module txr_dec_token_tb;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_TOKENS = 1 << 14;
  localparam int STALL_CYCLES = 20000;
  localparam int IDLE_CYCLES = 200;
  localparam real WATCHDOG_NS = 2.0e6;

  localparam logic [143:0] EMPTY_BEAT = '1;
  localparam logic [23:0] EMPTY_TOKEN = '1;

  string case_dir = "tests/cases";
  string case_names [] = '{"workload", "budget", "sdh", "infer", "parse", "switch", "passthru", "wpp_switch",
                           "init_switch", "picparams", "small_cu", "run_ahead", "luma_inferred", "chroma_4x4",
                           "merge_one", "last_origin", "bypass_level", "tall_picture", "release_wait",
                           "segment_address"};

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [127:0] desc_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [31:0]  rbsp_data = '0;
  logic [2:0]   rbsp_count = '0;
  logic         rbsp_last = 1'b0;
  logic         rbsp_valid = 1'b0;
  logic         rbsp_ready;
  logic         tok_valid;
  logic         tok_ready = 1'b0;
  logic [23:0]  tok_data;
  logic         dw_valid;
  logic         dw_ready = 1'b0;
  logic         dw_buf;
  logic [8:0]   dw_group;
  logic [255:0] dw_data;
  logic         ds_ready = 1'b0;
  logic         ds_buf;
  logic         ds_ctb_valid;
  logic [11:0]  ds_ctb_addr;
  logic [1:0]   ds_program;
  logic         ds_sdh;
  logic [5:0]   ds_cb_offset;
  logic [5:0]   ds_cr_offset;
  logic         ds_node_valid;
  logic [6:0]   ds_node_index;
  logic         ds_node_split;
  logic         ds_node_cu;
  logic         ds_cu_valid;
  logic [2:0]   ds_cu_x8;
  logic [2:0]   ds_cu_y8;
  logic [2:0]   ds_cu_log2;
  logic [5:0]   ds_cu_qp;
  logic         ds_cu_intra;
  logic         ds_cu_bypass;
  logic         ds_cu_keep;
  logic         ds_tu_valid;
  logic [3:0]   ds_tu_x4;
  logic [3:0]   ds_tu_y4;
  logic         ds_tu_ts;
  logic [1:0]   ds_tu_scan;
  logic         ds_tuc_valid;
  logic [2:0]   ds_tuc_x8;
  logic [2:0]   ds_tuc_y8;
  logic         ds_tuc_ts_cb;
  logic         ds_tuc_ts_cr;
  logic [1:0]   ds_tuc_scan;
  logic         ds_done_valid;
  logic [6:0]   ds_done_cells;
  logic         busy;

  txr_cabac_dec dut (
    .clk           (clk),
    .clk_en        (1'b1),
    .rst           (rst),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .rbsp_data     (rbsp_data),
    .rbsp_count    (rbsp_count),
    .rbsp_last     (rbsp_last),
    .rbsp_valid    (rbsp_valid),
    .rbsp_ready    (rbsp_ready),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_data      (tok_data),
    .dw_valid      (dw_valid),
    .dw_ready      (dw_ready),
    .dw_buf        (dw_buf),
    .dw_group      (dw_group),
    .dw_data       (dw_data),
    .ds_ready      (ds_ready),
    .ds_buf        (ds_buf),
    .ds_ctb_valid  (ds_ctb_valid),
    .ds_ctb_addr   (ds_ctb_addr),
    .ds_program    (ds_program),
    .ds_sdh        (ds_sdh),
    .ds_cb_offset  (ds_cb_offset),
    .ds_cr_offset  (ds_cr_offset),
    .ds_node_valid (ds_node_valid),
    .ds_node_index (ds_node_index),
    .ds_node_split (ds_node_split),
    .ds_node_cu    (ds_node_cu),
    .ds_cu_valid   (ds_cu_valid),
    .ds_cu_x8      (ds_cu_x8),
    .ds_cu_y8      (ds_cu_y8),
    .ds_cu_log2    (ds_cu_log2),
    .ds_cu_qp      (ds_cu_qp),
    .ds_cu_intra   (ds_cu_intra),
    .ds_cu_bypass  (ds_cu_bypass),
    .ds_cu_keep    (ds_cu_keep),
    .ds_tu_valid   (ds_tu_valid),
    .ds_tu_x4      (ds_tu_x4),
    .ds_tu_y4      (ds_tu_y4),
    .ds_tu_ts      (ds_tu_ts),
    .ds_tu_scan    (ds_tu_scan),
    .ds_tuc_valid  (ds_tuc_valid),
    .ds_tuc_x8     (ds_tuc_x8),
    .ds_tuc_y8     (ds_tuc_y8),
    .ds_tuc_ts_cb  (ds_tuc_ts_cb),
    .ds_tuc_ts_cr  (ds_tuc_ts_cr),
    .ds_tuc_scan   (ds_tuc_scan),
    .ds_done_valid (ds_done_valid),
    .ds_done_cells (ds_done_cells),
    .buf_free      (2'b11),
    .busy          (busy)
  );

  real period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  function automatic void fatal(string message);
    $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    $display("BENCH FAIL");
    $fatal(1, "bench stopped");
  endfunction

  initial begin
    #(WATCHDOG_NS * 1ns);
    fatal("watchdog: run did not end");
  end

  // case files
  logic [143:0] in_beats [MAX_BEATS];
  logic [23:0]  expected [MAX_TOKENS];
  int           token_count;
  string        case_name;

  function automatic bit file_has_header(string path);
    int fd;
    int length;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    length = $fgets(line, fd);
    $fclose(fd);
    return length >= 2 && line.substr(0, 1) == "//";
  endfunction

  // decoder input as the unpacker delivers it
  logic [127:0] descs [$];
  logic [8:0]   rbsp_bytes [$];

  function automatic bit slice_nal(logic [7:0] header_byte);
    int nal_type;
    nal_type = int'(header_byte[6:1]);
    return nal_type <= 9 || (nal_type >= 16 && nal_type <= 21);
  endfunction

  // slice data bytes of one segment
  function automatic void take_segment(logic [127:0] desc, logic [7:0] nal [$]);
    int zeros;
    int offset;
    int header_bytes;
    logic [7:0] rbsp [$];
    zeros = 0;
    foreach (nal[i]) begin
      if (zeros >= 2 && nal[i] == 8'h03) begin
        zeros = 0;
        continue;
      end
      rbsp.push_back(nal[i]);
      zeros = (nal[i] == 8'h00) ? zeros + 1 : 0;
    end
    header_bytes = int'(desc[58:49]);
    if (header_bytes >= rbsp.size()) begin
      fatal($sformatf("case %s: segment without slice data", case_name));
    end
    descs.push_back(desc);
    for (offset = header_bytes; offset < rbsp.size(); offset++) begin
      rbsp_bytes.push_back({offset == rbsp.size() - 1, rbsp[offset]});
    end
  endfunction

  function automatic void build_input();
    logic [127:0] desc;
    bit have_desc;
    logic [7:0] nal [$];
    logic [15:0] side;
    descs.delete();
    rbsp_bytes.delete();
    have_desc = 1'b0;
    for (int i = 0; i < MAX_BEATS && in_beats[i] !== EMPTY_BEAT; i++) begin
      side = in_beats[i][143:128];
      if (side[6]) begin
        desc = in_beats[i][127:0];
        have_desc = 1'b1;
        continue;
      end
      if (side[0]) begin
        nal.delete();
      end
      for (int k = 0; k <= int'(side[5:2]); k++) begin
        nal.push_back(in_beats[i][8 * k +: 8]);
      end
      if (side[1] && slice_nal(nal[0])) begin
        if (!have_desc) begin
          fatal($sformatf("case %s: slice segment without a descriptor", case_name));
        end
        if (!desc[2]) begin
          take_segment(desc, nal);
        end
        have_desc = 1'b0;
      end
    end
  endfunction

  task automatic load_case(string name);
    string path;
    case_name = name;
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_beats[i] = EMPTY_BEAT;
    end
    for (int i = 0; i < MAX_TOKENS; i++) begin
      expected[i] = EMPTY_TOKEN;
    end
    path = {case_dir, "/", name, "/in.hex"};
    if (!file_has_header(path)) fatal({"missing or empty case file ", path});
    $readmemh(path, in_beats);
    path = {case_dir, "/", name, "/tokens.hex"};
    if (!file_has_header(path)) fatal({"missing or empty case file ", path});
    $readmemh(path, expected);
    token_count = 0;
    while (token_count < MAX_TOKENS && expected[token_count] !== EMPTY_TOKEN) begin
      token_count++;
    end
    build_input();
    if (token_count == 0 || descs.size() == 0) begin
      fatal($sformatf("case %s: no tokens or no decoded segment", name));
    end
    $display("case %s: %0d segments, %0d RBSP bytes, %0d tokens", name, descs.size(), rbsp_bytes.size(),
             token_count);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
  end

  // random ready stalls
  always @(posedge clk) begin
    tok_ready <= $urandom_range(3) != 0;
    dw_ready <= $urandom_range(3) != 0;
    ds_ready <= $urandom_range(3) != 0;
  end

  // descriptor channel
  task automatic send_descs();
    foreach (descs[i]) begin
      @(posedge clk);
      desc_valid <= 1'b1;
      desc_data <= descs[i];
      do @(posedge clk); while (!desc_ready);
      desc_valid <= 1'b0;
    end
  endtask

  // rbsp channel
  task automatic send_rbsp();
    int index;
    int count;
    index = 0;
    while (index < rbsp_bytes.size()) begin
      @(posedge clk);
      if ($urandom_range(7) == 0) begin
        rbsp_valid <= 1'b0;
        continue;
      end
      count = $urandom_range(4, 1);
      if (count > rbsp_bytes.size() - index) begin
        count = rbsp_bytes.size() - index;
      end
      for (int k = 0; k < count; k++) begin
        if (rbsp_bytes[index + k][8]) begin
          count = k + 1;
          break;
        end
      end
      rbsp_data <= '0;
      for (int k = 0; k < count; k++) begin
        rbsp_data[31 - 8 * k -: 8] <= rbsp_bytes[index + k][7:0];
      end
      rbsp_count <= 3'(count);
      rbsp_last <= rbsp_bytes[index + count - 1][8];
      rbsp_valid <= 1'b1;
      do @(posedge clk); while (!rbsp_ready);
      rbsp_valid <= 1'b0;
      index = index + count;
    end
  endtask

  // token check
  int received;
  longint quiet_cycles;

  always @(posedge clk) begin
    if (rst) begin
      received = 0;
      quiet_cycles = 0;
    end else if (tok_valid && tok_ready) begin
      if (received >= token_count) begin
        fatal($sformatf("case %s: token %06x beyond the %0d of the model", case_name, tok_data, token_count));
      end
      if (tok_data !== expected[received]) begin
        fatal($sformatf("case %s: token %0d is %06x, the model has %06x", case_name, received, tok_data,
                        expected[received]));
      end
      received = received + 1;
      quiet_cycles = 0;
    end else begin
      quiet_cycles = quiet_cycles + 1;
    end
  end

  task automatic wait_tokens();
    while (received < token_count) begin
      @(posedge clk);
      if (quiet_cycles > STALL_CYCLES) begin
        fatal($sformatf("case %s: no token for %0d cycles after %0d of %0d", case_name, STALL_CYCLES, received,
                        token_count));
      end
    end
  endtask

  task automatic run_case(string name);
    load_case(name);
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    fork
      send_descs();
      send_rbsp();
      wait_tokens();
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    if (busy) begin
      fatal($sformatf("case %s: decoder still busy after its last token", name));
    end
  endtask

  initial begin
    foreach (case_names[i]) begin
      run_case(case_names[i]);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
