module argentite_txr_tb;

  // delays computed at run time are never zero
  /* verilator lint_off ZERODLY */

  // reset lengths and assertion lags
  localparam real CORE_RESET_NS = 30.0;
  localparam real REG_RESET_NS = 60.0;
  localparam real STC_RESET_NS = 80.0;
  localparam int CORE_RESET_LAG = 4;
  localparam int REG_RESET_LAG = 4;
  localparam int CORE_TO_REG_LAG = 6;

  localparam real REG_PERIOD_NS = 10.0;
  localparam real STC_PERIOD_NS = 37.037;
  localparam real STC_HIGH_NS = 18.51;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_UNITS = 1 << 14;
  localparam int MAX_WRITES = 256;
  localparam int STALL_CYCLES = 40000;
  localparam int REG_TIMEOUT = 500;
  localparam int IDLE_CYCLES = 400;
  localparam real WATCHDOG_NS = 1.0e6;

  localparam logic [143:0] EMPTY_BEAT = '1;
  localparam logic [39:0] EMPTY_WRITE = '1;
  localparam logic [31:0] ID_VALUE = 32'h5458_5231;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SCOPE = 8'h02;
  localparam logic [7:0] ADDR_LOG_A = 8'h04;
  localparam logic [7:0] ADDR_LOG_B = 8'h05;
  localparam logic [7:0] ADDR_RC_MODE = 8'h10;
  localparam logic [7:0] ADDR_RC_RANGE = 8'h11;
  localparam logic [7:0] ADDR_RC_DRAIN = 8'h12;
  localparam logic [7:0] ADDR_RC_SHIFT = 8'h13;
  localparam logic [7:0] ADDR_RC_FULL = 8'h20;

  typedef enum int {PORT_IDLE, PORT_STREAM, PORT_RANDOM} port_mode_t;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [127:0] in_data = '0;
  logic [15:0] in_side = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic out_ready = 1'b0;
  logic out_valid;
  logic [15:0] out_side;
  logic [127:0] out_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic stc_clk = 1'b0;
  logic stc_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  argentite_txr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_data(in_data),
    .in_side(in_side),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_side(out_side),
    .out_data(out_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .stc_clk(stc_clk),
    .stc_rst_n(stc_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench stopped after 20 errors");
    end
  endfunction

  // $fatal stops at once, where $finish would let the calling process run on
  function automatic void fatal(string message);
    $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    $display("BENCH FAIL (%0d errors)", errors + 1);
    $fatal(1, "bench stopped");
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    fatal("watchdog: run did not end");
  end

  // random numbers
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 1000) / 1000.0;
  endfunction

  // clocks
  real core_period_ns = 1.25;
  real core_high_ns;
  bit stc_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.25;
    end

    // the high phase is cut to 10 ps so that a coarse time precision keeps the period exact
    core_high_ns = $floor(core_period_ns * 50.0) / 100.0;
    forever begin
      #((core_period_ns - core_high_ns) * 1ns);
      core_clk = 1'b1;
      #(core_high_ns * 1ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.1ns;
    forever begin
      #((REG_PERIOD_NS / 2.0) * 1ns);
      reg_clk = ~reg_clk;
    end
  end

  // stc_clk stops low when stc_running is cleared
  initial begin
    #7.3ns;
    forever begin
      #((STC_PERIOD_NS - STC_HIGH_NS) * 1ns);
      if (stc_running) begin
        stc_clk = 1'b1;
      end
      #(STC_HIGH_NS * 1ns);
      stc_clk = 1'b0;
    end
  end

  longint stc_ticks = 0;

  always @(posedge stc_clk) begin
    if (stc_rst_n) begin
      stc_ticks++;
    end
  end

  // case data
  string case_dir = "tests/cases";
  string case_name = "";
  logic [143:0] in_beats [MAX_BEATS];
  logic [143:0] out_beats [MAX_BEATS];
  logic [39:0] write_list [MAX_WRITES];
  logic [31:0] meta [8];
  int in_count = 0;
  int out_count = 0;
  int write_count = 0;
  bit budget_case = 1'b0;
  int unit_first [MAX_UNITS];
  bit unit_slice [MAX_UNITS];
  logic [1:0] unit_program [MAX_UNITS];
  int unit_count = 0;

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

  function automatic bit slice_nal(logic [7:0] header_byte);
    int nal_type;
    nal_type = int'(header_byte[6:1]);
    return nal_type <= 9 || (nal_type >= 16 && nal_type <= 21);
  endfunction

  function automatic void build_units();
    unit_count = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_beats[i][128]) begin
        if (unit_count >= MAX_UNITS) begin
          fatal("too many output units");
        end
        unit_first[unit_count] = i;
        unit_slice[unit_count] = slice_nal(out_beats[i][7:0]);
        unit_program[unit_count] = out_beats[i][136:135];
        unit_count++;
      end
    end
  endfunction

  task automatic load_case(string name);
    string path;
    int lines;
    case_name = name;
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_beats[i] = EMPTY_BEAT;
      out_beats[i] = EMPTY_BEAT;
    end
    for (int i = 0; i < MAX_WRITES; i++) begin
      write_list[i] = EMPTY_WRITE;
    end

    foreach (meta[i]) begin
      meta[i] = '1;
    end
    path = {case_dir, "/", name, "/meta.hex"};
    if (!file_has_header(path)) fatal({"missing or empty case file ", path});
    $readmemh(path, meta);
    path = {case_dir, "/", name, "/in.hex"};
    if (!file_has_header(path)) fatal({"missing or empty case file ", path});
    $readmemh(path, in_beats);
    path = {case_dir, "/", name, "/out.hex"};
    if (!file_has_header(path)) fatal({"missing or empty case file ", path});
    $readmemh(path, out_beats);
    path = {case_dir, "/", name, "/regs.hex"};
    if (!file_has_header(path)) fatal({"missing or empty case file ", path});
    $readmemh(path, write_list);

    // counts against meta
    if (meta[7] !== 32'h0 || meta[0] == 0 || meta[1] == 0 || meta[0] > MAX_BEATS || meta[1] > MAX_BEATS
        || meta[2] > MAX_WRITES) begin
      fatal($sformatf("case %s: bad meta.hex (%h %h %h %h)", name, meta[0], meta[1], meta[2], meta[7]));
    end
    in_count = int'(meta[0]);
    out_count = int'(meta[1]);
    write_count = int'(meta[2]);
    lines = 0;
    while (lines < MAX_BEATS && in_beats[lines] !== EMPTY_BEAT) begin
      lines++;
    end
    if (lines != in_count) fatal($sformatf("case %s: in.hex has %0d beats, meta says %0d", name, lines, in_count));
    lines = 0;
    while (lines < MAX_BEATS && out_beats[lines] !== EMPTY_BEAT) begin
      lines++;
    end
    if (lines != out_count) fatal($sformatf("case %s: out.hex has %0d beats, meta says %0d", name, lines, out_count));
    lines = 0;
    while (lines < MAX_WRITES && write_list[lines] !== EMPTY_WRITE) begin
      lines++;
    end
    if (lines != write_count) fatal($sformatf("case %s: regs.hex has %0d writes, meta says %0d", name, lines, write_count));
    budget_case = meta[5][0];
    build_units();
    $display("case %s: %0d input beats, %0d output beats in %0d units, %0d register writes, %0d steps, %0d CTBs, flags %h",
             name, in_count, out_count, unit_count, write_count, meta[3], meta[4], meta[5]);
  endtask

  // pass-through stream made by the bench, with canonical emulation prevention
  task automatic make_passthrough_stream(int units);
    logic [7:0] bytes [$];
    logic [7:0] value;
    logic [1:0] program_number;
    int nal_types [4] = '{35, 38, 39, 40};
    int zeros;
    int length;
    int beats;
    logic [143:0] beat;
    case_name = "pass-through stream";
    in_count = 0;
    out_count = 0;
    write_count = 0;
    budget_case = 1'b0;
    for (int unit = 0; unit < units; unit++) begin
      bytes.delete();
      bytes.push_back(8'(nal_types[random_below(4)] << 1));
      bytes.push_back(8'h01);
      length = 1 + random_below(60);
      zeros = 0;
      for (int i = 0; i < length; i++) begin
        case (random_below(3))
          0: value = 8'h00;
          1: value = 8'(random_below(4));
          default: value = random32()[7:0];
        endcase
        if (i == length - 1) begin
          value = 8'h80;
        end
        if (zeros >= 2 && value <= 8'h03) begin
          bytes.push_back(8'h03);
          zeros = 0;
        end
        bytes.push_back(value);
        zeros = (value == 8'h00) ? zeros + 1 : 0;
      end
      program_number = 2'(random_below(4));
      beats = (bytes.size() + 15) / 16;
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        for (int k = 0; k < 16; k++) begin
          if (16 * b + k < bytes.size()) begin
            beat[8 * k +: 8] = bytes[16 * b + k];
          end
        end
        beat[128] = (b == 0);
        beat[129] = (b == beats - 1);
        beat[133:130] = (b == beats - 1) ? 4'((bytes.size() - 1) % 16) : 4'd15;
        beat[136:135] = program_number;
        in_beats[in_count] = beat;
        out_beats[out_count] = beat;
        in_count++;
        out_count++;
      end
    end
    build_units();
  endtask

  // stream ports
  port_mode_t port_mode = PORT_IDLE;
  int gap_percent = 0;
  int stall_percent = 0;
  int pace_cycles = 0;
  int pace_tail = 0;
  int in_pos = 0;
  int out_pos = 0;
  int out_unit = 0;
  int out_unit_beat = 0;
  bit in_holding = 1'b0;
  longint core_cycle = 0;
  longint first_in_cycle = 0;
  longint last_out_cycle = 0;
  int stall_count = 0;
  int core_low_cycles = 0;
  bit core_checks_on = 1'b0;
  int output_mismatches = 0;

  function automatic logic [127:0] valid_bytes(logic [15:0] side);
    logic [127:0] mask;
    mask = '1;
    if (side[1]) begin
      for (int k = 0; k < 16; k++) begin
        if (k > int'(side[5:2])) begin
          mask[8 * k +: 8] = 8'h00;
        end
      end
    end
    return mask;
  endfunction

  function automatic void report_beat(string what, logic [143:0] expected, logic [15:0] side, logic [127:0] data);
    output_mismatches++;
    if (output_mismatches <= 5) begin
      fail($sformatf("%s: case %s output beat %0d (unit %0d): got side %h data %h, expected side %h data %h",
                     what, case_name, out_pos, out_unit, side, data, expected[143:128], expected[127:0]));
    end else begin
      fail($sformatf("%s: case %s output beat %0d", what, case_name, out_pos));
    end
  endfunction

  function automatic void check_exact(logic [15:0] side, logic [127:0] data);
    logic [143:0] expected;
    logic [127:0] mask;
    if (out_pos >= out_count) begin
      report_beat("extra output beat", '0, side, data);
      return;
    end
    expected = out_beats[out_pos];
    mask = valid_bytes(expected[143:128]);
    if (side !== expected[143:128] || (data & mask) !== (expected[127:0] & mask)) begin
      report_beat("mismatch", expected, side, data);
    end
    out_pos++;
    if (side[1]) begin
      out_unit++;
    end
  endfunction

  // budget mode changes slice data, so slice units are checked for framing and NAL header only
  function automatic void check_budget(logic [15:0] side, logic [127:0] data);
    logic [143:0] expected;
    logic [127:0] mask;
    if (out_unit >= unit_count) begin
      report_beat("extra output unit", '0, side, data);
      return;
    end
    if (side[15:9] != 0 || side[6] || side[0] != (out_unit_beat == 0) || side[8:7] != unit_program[out_unit]
        || (!side[1] && side[5:2] != 4'd15)) begin
      report_beat("bad sideband", out_beats[unit_first[out_unit]], side, data);
    end
    if (!unit_slice[out_unit]) begin
      expected = out_beats[unit_first[out_unit] + out_unit_beat];
      mask = valid_bytes(expected[143:128]);
      if (side !== expected[143:128] || (data & mask) !== (expected[127:0] & mask)) begin
        report_beat("pass-through mismatch", expected, side, data);
      end
    end else if (out_unit_beat == 0) begin
      expected = out_beats[unit_first[out_unit]];
      if (data[15:0] !== expected[15:0]) begin
        report_beat("NAL header mismatch", expected, side, data);
      end
    end
    out_pos++;
    if (side[1]) begin
      out_unit++;
      out_unit_beat = 0;
    end else begin
      out_unit_beat++;
    end
  endfunction

  function automatic bit stream_complete();
    return in_pos == in_count && (budget_case ? out_unit == unit_count : out_pos == out_count);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    if (core_low_cycles > CORE_RESET_LAG && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b out_valid %b during core reset", in_ready, out_valid));
    end
    if (core_checks_on && core_rst_n && $isunknown({in_ready, out_valid})) begin
      fail("unknown value on in_ready or out_valid");
    end

    case (port_mode)
      PORT_STREAM: begin
        if (in_valid && in_ready) begin
          if (in_pos == 0) begin
            first_in_cycle = core_cycle;
          end
          in_pos++;
        end
        if (out_valid && out_ready) begin
          last_out_cycle = core_cycle;
          if (budget_case) begin
            check_budget(out_side, out_data);
          end else begin
            check_exact(out_side, out_data);
          end
        end
        if ((in_valid && in_ready) || (out_valid && out_ready) || stream_complete()) begin
          stall_count = 0;
        end else begin
          stall_count++;
          if (stall_count == STALL_CYCLES) begin
            fail($sformatf("no progress for %0d cycles in case %s: %0d of %0d input beats accepted, %0d of %0d output beats seen, in_valid %b in_ready %b out_valid %b",
                           STALL_CYCLES, case_name, in_pos, in_count, out_pos, out_count, in_valid, in_ready, out_valid));
            stalled = 1'b1;
          end
        end
      end
      PORT_IDLE: begin
        // outputs are judged only once the first core reset has acted
        if (core_checks_on && out_valid && out_ready) begin
          fail($sformatf("output beat with no input outstanding: side %h data %h", out_side, out_data));
        end
      end
      default: begin
      end
    endcase
    in_holding = in_valid && !in_ready;
  end

  always @(negedge core_clk) begin
    case (port_mode)
      PORT_STREAM: begin
        if (in_pos < in_count && (in_holding || random_below(100) >= gap_percent)) begin
          in_valid = 1'b1;
          {in_side, in_data} = in_beats[in_pos];
        end else begin
          in_valid = 1'b0;
        end
        out_ready = random_below(100) >= stall_percent
                    && (pace_cycles == 0 || (pace_tail != 0 && out_pos + pace_tail < out_count)
                        || core_cycle % pace_cycles == 0);
      end
      PORT_RANDOM: begin
        in_valid = random32()[0];
        in_side = random32()[15:0];
        in_data = {random32(), random32(), random32(), random32()};
        out_ready = random32()[0];
      end
      default: begin
        in_valid = 1'b0;
        out_ready = 1'b1;
      end
    endcase
  end

  // a stalled stream ends the run after STATUS shows which regions still run
  bit stalled = 1'b0;

  initial begin
    logic [31:0] value;
    wait (stalled);
    fork
      begin
        reg_read_value(ADDR_STATUS, value);
        $display("STATUS %h after the stall", value);
      end
      #2000ns;
    join_any
    fatal("stream stalled");
  end

  task automatic start_stream();
    in_pos = 0;
    out_pos = 0;
    out_unit = 0;
    out_unit_beat = 0;
    stall_count = 0;
    in_holding = 1'b0;
    port_mode = PORT_STREAM;
  endtask

  task automatic finish_stream();
    while (!stream_complete()) begin
      @(posedge core_clk);
    end
    port_mode = PORT_IDLE;
    repeat (IDLE_CYCLES) begin
      @(posedge core_clk);
    end
  endtask

  // register port
  logic [31:0] shadow [256];
  bit reg_abort = 1'b0;
  bit reg_busy = 1'b0;
  bit reg_keep_request = 1'b0;
  bit reg_junk = 1'b0;
  bit reg_junk_writes = 1'b0;
  bit reg_checks_on = 1'b0;
  bit reg_ack_last = 1'b0;
  int reg_low_cycles = 0;
  int core_low_reg_cycles = 0;
  int reset_recent = 0;

  function automatic logic [31:0] reset_value(logic [7:0] addr);
    if (addr == ADDR_ID) return ID_VALUE;
    if (addr >= 8'h10 && addr <= 8'h1f) begin
      case (addr[1:0])
        2'd0: return 32'h0000_1a00;
        2'd1: return 32'h0033_0000;
        2'd2: return 32'h0000_0000;
        default: return 32'h0000_0010;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] write_mask(logic [7:0] addr);
    if (addr >= 8'h10 && addr <= 8'h1f) begin
      case (addr[1:0])
        2'd0: return 32'h0000_3f01;
        2'd1: return 32'h003f_003f;
        2'd2: return 32'h00ff_ffff;
        default: return 32'h0000_001f;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic logic [7:0] rc_address(logic [7:0] base, int program_number);
    return base + 8'(4 * program_number);
  endfunction

  function automatic void reset_shadow();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = reset_value(8'(a));
    end
  endfunction

  always @(posedge reg_clk) begin
    reg_low_cycles = reg_rst_n ? 0 : reg_low_cycles + 1;
    core_low_reg_cycles = core_rst_n ? 0 : core_low_reg_cycles + 1;
    if (!reg_rst_n) begin
      reset_recent = 8;
    end else if (reset_recent > 0) begin
      reset_recent--;
    end
    if (reg_low_cycles > REG_RESET_LAG && reg_ack !== 1'b0) begin
      fail("reg_ack high during register port reset");
    end
    if (core_low_reg_cycles > CORE_TO_REG_LAG && reg_ack !== 1'b0 && !reg_ack_last) begin
      fail("reg_ack rose during core reset");
    end
    if (reg_checks_on) begin
      if ($isunknown(reg_ack)) begin
        fail("unknown value on reg_ack");
      end
      if (reg_ack && !reg_ack_last && !reg_req) begin
        fail($sformatf("reg_ack rose with no request (address %h)", reg_addr));
      end
      if (!reg_ack && reg_ack_last && reg_req && reset_recent == 0) begin
        fail("reg_ack fell while reg_req was high");
      end
    end
    reg_ack_last = reg_ack;
  end

  always @(negedge reg_clk) begin
    if (reg_junk) begin
      reg_req = random32()[0];
      reg_write = reg_junk_writes && random32()[0];
      reg_addr = random32()[7:0];
      reg_wdata = random32();
    end
  end

  function automatic void check_rdata_clear(string what);
    if (reg_rdata !== 32'h0) begin
      fail($sformatf("reg_rdata %h %s, expected 0", reg_rdata, what));
    end
  endfunction

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int wait_cycles;
    done = 1'b0;
    rdata = '0;
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    reg_abort = 1'b0;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack high before a request to %h", addr));
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      wait_cycles++;
      if (wait_cycles > REG_TIMEOUT) begin
        fatal($sformatf("no reg_ack within %0d reg_clk cycles (%s of %h)", REG_TIMEOUT, write ? "write" : "read", addr));
      end
    end
    rdata = reg_rdata;
    if (!write && $isunknown(rdata)) begin
      fail($sformatf("unknown read data from %h", addr));
    end
    if (write) begin
      check_rdata_clear($sformatf("with the acknowledge of a write to %h", addr));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      if (!write && reg_rdata !== rdata) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata, reg_rdata));
      end
      wait_cycles++;
      if (wait_cycles > REG_TIMEOUT) begin
        fatal($sformatf("reg_ack stayed high after the request to %h ended", addr));
      end
    end
    reg_addr = random32()[7:0];
    reg_wdata = random32();
    done = 1'b1;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_value(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, value, unused, done);
    if (!done) fail($sformatf("write to %h aborted", addr));
    if (write_mask(addr) != 0) begin
      shadow[addr] = value & write_mask(addr);
    end else if (addr == ADDR_SCOPE) begin
      shadow[addr] = 0;
    end
  endtask

  task automatic reg_read_value(logic [7:0] addr, output logic [31:0] value);
    bit done;
    reg_access(1'b0, addr, 32'h0, value, done);
    if (!done) fail($sformatf("read of %h aborted", addr));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read_value(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
    end
  endtask

  task automatic apply_writes();
    for (int i = 0; i < write_count; i++) begin
      reg_write_value(write_list[i][39:32], write_list[i][31:0]);
    end
  endtask

  // resets
  task automatic power_on_reset();
    reset_shadow();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    stc_rst_n = 1'b0;
    fork
      begin
        #((CORE_RESET_NS + random_fraction() * core_period_ns) * 1ns);
        core_rst_n = 1'b1;
      end
      begin
        #((REG_RESET_NS + random_fraction() * REG_PERIOD_NS) * 1ns);
        reg_rst_n = 1'b1;
        check_rdata_clear("at the end of the register port reset");
      end
      begin
        #((STC_RESET_NS + random_fraction() * STC_PERIOD_NS) * 1ns);
        stc_rst_n = 1'b1;
      end
    join
    core_checks_on = 1'b1;
    reg_checks_on = 1'b1;
  endtask

  // a reset at its minimum length, then an access on each affected port in its first cycle
  task automatic reset_domains(bit core, bit register, bit stc);
    longint release_cycle;
    if (core) begin
      make_passthrough_stream(3);
    end
    fork
      begin
        if (core) begin
          core_rst_n = 1'b0;
          port_mode = PORT_RANDOM;
          #(CORE_RESET_NS * 1ns);
          core_rst_n = 1'b1;
          release_cycle = core_cycle;
          reset_shadow();
          start_stream();
          while (in_pos == 0) begin
            @(posedge core_clk);
          end
          if (first_in_cycle - release_cycle > 6) begin
            fail($sformatf("first beat after a core reset accepted on edge %0d after the release, not by the sixth",
                           first_in_cycle - release_cycle));
          end
        end
      end
      begin
        if (register) begin
          reg_junk = 1'b0;
          reg_checks_on = 1'b0;
          if (!reg_keep_request) begin
            reg_req = 1'b0;
            reg_abort = 1'b1;
          end
          reg_rst_n = 1'b0;
          #(REG_RESET_NS * 1ns);
          reg_rst_n = 1'b1;
          reg_checks_on = 1'b1;
          check_rdata_clear("at the end of the register port reset");

          // a request either waits through the release or is raised in the first cycle after rst
          if (random32()[0]) begin
            repeat (4) begin
              @(posedge reg_clk);
            end
          end
          reg_expect(ADDR_ID, ID_VALUE, "first access after register port reset");
        end
      end
      begin
        if (stc) begin
          stc_rst_n = 1'b0;
          #(STC_RESET_NS * 1ns);
          stc_rst_n = 1'b1;
        end
      end
    join
    if (!register) begin
      reg_expect(ADDR_ID, ID_VALUE, "first access after reset");
    end
    reg_expect(ADDR_RC_MODE, shadow[ADDR_RC_MODE], "access after reset");
    if (core) begin
      finish_stream();
    end
  endtask

  // cycle records
  localparam real SCHEDULE_PERIOD_NS = 1.25;
  localparam int SCHEDULE_MARGIN = 4;

  // core_clk cycles from the first input beat to the last output beat
  function automatic int recorded_cycles(string name);
    case (name)
      "workload": return 24941;
      "sdh": return 15684;
      "infer": return 3922;
      "parse": return 14702;
      "switch": return 18524;
      "passthru": return 8904;
      "wpp_switch": return 18387;
      "init_switch": return 6002;
      "picparams": return 5741;
      "small_cu": return 36927;
      "run_ahead": return 16989;
      "luma_inferred": return 10651;
      "chroma_4x4": return 27424;
      "merge_one": return 6915;
      "last_origin": return 5241;
      "bypass_level": return 1957;
      "tall_picture": return 47629;
      "release_wait": return 47847;
      "segment_address": return 16292;
      default: return 0;
    endcase
  endfunction

  // only a stream with no input gaps and no output stalls keeps its recorded schedule
  function automatic void check_schedule(string name, longint cycles);
    int recorded;
    if (gap_percent != 0 || stall_percent != 0 || pace_cycles != 0) begin
      return;
    end
    recorded = recorded_cycles(name);
    if (recorded == 0) begin
      fail($sformatf("case %s has no cycle record", name));
    end else if (core_period_ns != SCHEDULE_PERIOD_NS) begin
      fail($sformatf("case %s: cycles are recorded at a core_clk period of %0.2f ns, not %0.4f ns",
                     name, SCHEDULE_PERIOD_NS, core_period_ns));
    end else if (cycles > longint'(recorded + SCHEDULE_MARGIN)) begin
      fail($sformatf("case %s took %0d cycles from first input to last output, over its record of %0d by more than %0d",
                     name, cycles, recorded, SCHEDULE_MARGIN));
    end else if (cycles < longint'(recorded - SCHEDULE_MARGIN)) begin
      fail($sformatf("case %s took %0d cycles from first input to last output, under its record of %0d by more than %0d, so the record is out of date",
                     name, cycles, recorded, SCHEDULE_MARGIN));
    end
  endfunction

  // case runs
  task automatic run_case(string name);
    load_case(name);
    apply_writes();
    start_stream();
    finish_stream();
    $display("case %s done, %0d cycles from first input to last output",
             name, last_out_cycle - first_in_cycle);
    check_schedule(name, last_out_cycle - first_in_cycle);
  endtask

  function automatic int count_passthrough();
    int count;
    count = 0;
    for (int i = 0; i < in_count; i++) begin
      if (in_beats[i][134] && in_beats[i][2]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_scope_count();
    reg_expect(ADDR_SCOPE, 32'(count_passthrough()), {"SCOPE_COUNT after case ", case_name});
    reg_write_value(ADDR_SCOPE, 32'hffff_ffff);
    reg_expect(ADDR_SCOPE, 32'h0, "SCOPE_COUNT after a write");
  endtask

  bit loop_stop = 1'b0;
  int loop_runs = 0;

  task automatic traffic_loop();
    loop_runs = 0;
    while (!loop_stop) begin
      start_stream();
      finish_stream();
      loop_runs++;
    end
  endtask

  task automatic wait_output_fraction(int percent);
    while (port_mode == PORT_STREAM && out_unit * 100 < unit_count * percent) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_regions_idle();
    logic [31:0] value;
    int tries;
    tries = 0;
    forever begin
      reg_read_value(ADDR_STATUS, value);
      if (value == 0) begin
        break;
      end
      tries++;
      if (tries > 50) begin
        fail($sformatf("clock enables never all closed (STATUS %h)", value));
        break;
      end
    end
  endtask

  string background_case = "switch";
  string short_case = "infer";
  string tail_case = "wpp_switch";

  // workload
  task automatic test_workload();
    power_on_reset();
    load_case("workload");
    if (budget_case) fatal("workload case is not in fixed QP mode");
    apply_writes();
    start_stream();
    finish_stream();
    $display("FIGURE steps %0d", meta[3]);
    $display("FIGURE cycles %0d", last_out_cycle - first_in_cycle);
    $display("steps per cycle %0.3f (at least 0.8 required)",
             real'(meta[3]) / real'(last_out_cycle - first_in_cycle));
    check_schedule("workload", last_out_cycle - first_in_cycle);
  endtask

  // budget mode and the rate log
  int log_entries = 0;
  int log_overflows = 0;
  int growth_checks = 0;
  int spans_stc_reset = 0;
  int spans_stc_stop = 0;
  bit poll_stop = 1'b0;
  bit show_log = 1'b0;
  bit previous_known [4];
  longint previous_full [4];
  longint previous_floor_ticks [4];
  realtime previous_read_time [4];
  realtime stc_reset_start = -1.0;
  realtime stc_reset_end = -1.0;
  realtime stc_stop_start = -1.0;
  realtime stc_stop_end = -1.0;
  longint worst_margin = -1;
  bit check_floor = 1'b0;
  int floor_checks = 0;
  int floor_checks_stc_reset = 0;
  int stc_resets = 0;
  int previous_resets [4];
  longint previous_read_ticks [4];
  bit poll_pause = 1'b0;
  bit poll_busy = 1'b0;

  function automatic void check_log_entry(logic [31:0] log_a, logic [31:0] log_b, longint floor_ticks,
                                          realtime floor_time, longint read_ticks);
    int program_number;
    longint qp;
    longint qp_min;
    longint qp_max;
    longint shift;
    longint drain;
    longint bits;
    longint full;
    longint expected_qp;
    longint lowest;
    program_number = int'(log_a[29:28]);
    qp = longint'(log_a[27:22]);
    bits = longint'(log_a[21:0]);
    full = longint'(log_b);
    if (show_log) begin
      $display("log program %0d QP %0d bits %0d fullness %0d, STC ticks %0d to %0d", program_number, qp, bits, full,
               previous_floor_ticks[program_number], read_ticks);
    end
    qp_min = longint'(shadow[rc_address(ADDR_RC_RANGE, program_number)][5:0]);
    qp_max = longint'(shadow[rc_address(ADDR_RC_RANGE, program_number)][21:16]);
    shift = longint'(shadow[rc_address(ADDR_RC_SHIFT, program_number)][4:0]);
    drain = longint'(shadow[rc_address(ADDR_RC_DRAIN, program_number)][23:0]);
    log_entries++;

    if (!shadow[rc_address(ADDR_RC_MODE, program_number)][0]) begin
      fail($sformatf("log entry for program %0d, which is in fixed QP mode", program_number));
    end
    expected_qp = qp_min + (full >> shift);
    if (expected_qp > qp_max) begin
      expected_qp = qp_max;
    end
    if (qp != expected_qp) begin
      fail($sformatf("log entry %0d: program %0d QP %0d with fullness %0d, control law gives %0d",
                     log_entries, program_number, qp, full, expected_qp));
    end

    if (log_a[30]) begin
      log_overflows++;
      foreach (previous_known[p]) begin
        previous_known[p] = 1'b0;
      end
    end else if (previous_known[program_number]) begin
      growth_checks++;
      if (full > previous_full[program_number] + bits) begin
        fail($sformatf("log entry %0d: program %0d fullness rose from %0d to %0d with %0d bits logged",
                       log_entries, program_number, previous_full[program_number], full, bits));
      end

      // four ticks of slack cover the synchronizer, the pending count and the drain of every program
      lowest = 256 * (previous_full[program_number] + bits) - drain * (read_ticks - previous_floor_ticks[program_number] + 4);
      if (256 * (full + 1) <= lowest) begin
        fail($sformatf("log entry %0d: program %0d fullness fell to %0d bits from %0d with %0d bits logged, more than %0d ticks of drain %0d allow",
                       log_entries, program_number, full, previous_full[program_number], bits,
                       read_ticks - previous_floor_ticks[program_number] + 4, drain));
      end
      if (worst_margin < 0 || 256 * (full + 1) - lowest < worst_margin) begin
        worst_margin = 256 * (full + 1) - lowest;
      end

      // Ticks between the read of the previous entry and the last empty read before this one must
      // have drained, less four for the synchronizer and the pending count and six for each STC
      // reset, whose release edges the count does not see. This holds only where the fullness could
      // not have reached zero in between.
      if (check_floor && 256 * previous_full[program_number]
          > drain * (read_ticks - previous_floor_ticks[program_number] + 4)) begin
        longint credited;
        longint highest;
        credited = floor_ticks - previous_read_ticks[program_number] - 4
                 - 6 * longint'(stc_resets - previous_resets[program_number]);
        if (credited > 0) begin
          floor_checks++;
          if (stc_resets != previous_resets[program_number]) begin
            floor_checks_stc_reset++;
          end
          highest = 256 * (previous_full[program_number] + 1 + bits) - drain * credited;
          if (256 * full > highest) begin
            fail($sformatf("log entry %0d: program %0d fullness %0d bits from %0d with %0d bits logged, so fewer than %0d ticks of drain %0d were credited (%0d STC resets between)",
                           log_entries, program_number, full, previous_full[program_number], bits, credited, drain,
                           stc_resets - previous_resets[program_number]));
          end
        end
      end

      // a pair spans an event when the first entry was read before it and the second made after it
      if (stc_reset_start >= 0 && previous_read_time[program_number] < stc_reset_start
          && floor_time > stc_reset_end + 4 * STC_PERIOD_NS * 1ns) begin
        spans_stc_reset++;
      end
      if (stc_stop_start >= 0 && previous_read_time[program_number] < stc_stop_start
          && floor_time > stc_stop_end + 4 * STC_PERIOD_NS * 1ns) begin
        spans_stc_stop++;
      end
    end
    previous_known[program_number] = 1'b1;
    previous_full[program_number] = full;
    previous_floor_ticks[program_number] = floor_ticks;
    previous_read_time[program_number] = $realtime;
    previous_read_ticks[program_number] = read_ticks;
    previous_resets[program_number] = stc_resets;
  endfunction

  task automatic poll_log();
    logic [31:0] log_a;
    logic [31:0] log_b;
    longint floor_ticks;
    longint start_ticks;
    longint read_ticks;
    realtime floor_time;
    realtime start_time;
    int empty_after_stop;
    floor_ticks = stc_ticks;
    floor_time = $realtime;
    empty_after_stop = 0;
    while (empty_after_stop < 2) begin
      poll_busy = 1'b0;
      while (poll_pause) begin
        @(posedge reg_clk);
      end
      poll_busy = 1'b1;
      start_ticks = stc_ticks;
      start_time = $realtime;
      reg_read_value(ADDR_LOG_A, log_a);
      read_ticks = stc_ticks;
      if (!log_a[31]) begin
        if (log_a != 0) begin
          fail($sformatf("LOG_A %h with the valid bit clear", log_a));
        end
        floor_ticks = start_ticks;
        floor_time = start_time;
        if (poll_stop) begin
          empty_after_stop++;
        end
      end else begin
        reg_read_value(ADDR_LOG_B, log_b);
        check_log_entry(log_a, log_b, floor_ticks, floor_time, read_ticks);
      end
    end
    poll_busy = 1'b0;
  endtask

  task automatic test_budget();
    int budget_programs;
    logic [31:0] first_full [4];
    logic [31:0] second_full [4];
    longint first_ticks [4];
    longint ticks;
    longint drain;
    power_on_reset();
    load_case("budget");
    if (!budget_case) fatal("budget case is not flagged for budget mode");
    apply_writes();
    budget_programs = 0;
    for (int p = 0; p < 4; p++) begin
      previous_known[p] = 1'b1;
      previous_full[p] = 0;
      previous_floor_ticks[p] = stc_ticks;
      previous_read_time[p] = $realtime;
      if (shadow[rc_address(ADDR_RC_MODE, p)][0]) begin
        budget_programs++;
      end
    end
    if (budget_programs == 0) fatal("budget case puts no program in budget mode");

    poll_stop = 1'b0;
    start_stream();
    fork
      poll_log();
      begin
        wait_output_fraction(30);
        #((random_fraction() * STC_PERIOD_NS) * 1ns);
        stc_reset_start = $realtime;
        stc_rst_n = 1'b0;
        #(STC_RESET_NS * 1ns);
        stc_rst_n = 1'b1;
        stc_reset_end = $realtime;
        wait_output_fraction(60);
        stc_stop_start = $realtime;
        stc_running = 1'b0;
        #((40 * STC_PERIOD_NS) * 1ns);
        stc_running = 1'b1;
        stc_stop_end = $realtime;
        finish_stream();
        poll_stop = 1'b1;
      end
    join

    $display("rate log: %0d entries, %0d overflows, %0d growth checks, %0d across the STC reset, %0d across the STC stop, least margin %0d/256 bit",
             log_entries, log_overflows, growth_checks, spans_stc_reset, spans_stc_stop, worst_margin);
    if (log_entries == 0) fail("rate log stayed empty in budget mode");
    if (log_entries > int'(meta[4])) fail($sformatf("%0d log entries for %0d CTBs", log_entries, meta[4]));
    if (spans_stc_reset == 0) fail("no log entry pair spans the STC reset");
    if (spans_stc_stop == 0) fail("no log entry pair spans the stopped stc_clk");

    // fullness drains after traffic, across an STC reset while the io region is idle
    for (int p = 0; p < 4; p++) begin
      first_ticks[p] = stc_ticks;
      reg_read_value(ADDR_RC_FULL + 8'(p), first_full[p]);
      if (!shadow[rc_address(ADDR_RC_MODE, p)][0] && first_full[p] != 0) begin
        fail($sformatf("RC_FULL of fixed QP program %0d is %0d", p, first_full[p]));
      end
    end
    #((10 * STC_PERIOD_NS) * 1ns);
    stc_rst_n = 1'b0;
    #(STC_RESET_NS * 1ns);
    stc_rst_n = 1'b1;
    #((20 * STC_PERIOD_NS) * 1ns);
    for (int p = 0; p < 4; p++) begin
      reg_read_value(ADDR_RC_FULL + 8'(p), second_full[p]);
      ticks = stc_ticks - first_ticks[p];
      drain = longint'(shadow[rc_address(ADDR_RC_DRAIN, p)][23:0]);
      if (second_full[p] > first_full[p]) begin
        fail($sformatf("RC_FULL of program %0d rose from %0d to %0d with no traffic", p, first_full[p], second_full[p]));
      end
      if (256 * (longint'(first_full[p]) - longint'(second_full[p]) - 1) > drain * (ticks + 4)) begin
        fail($sformatf("RC_FULL of program %0d fell from %0d to %0d in %0d ticks of drain %0d",
                       p, first_full[p], second_full[p], ticks, drain));
      end
      if (shadow[rc_address(ADDR_RC_MODE, p)][0] && first_full[p] != 0 && drain * 20 >= 512
          && second_full[p] == first_full[p]) begin
        fail($sformatf("RC_FULL of program %0d does not drain", p));
      end
    end
  endtask

  // STC resets at the minimum length against the rate log
  function automatic void restart_log_checks();
    for (int p = 0; p < 4; p++) begin
      previous_known[p] = 1'b1;
      previous_full[p] = 0;
      previous_floor_ticks[p] = stc_ticks;
      previous_read_ticks[p] = stc_ticks;
      previous_read_time[p] = $realtime;
      previous_resets[p] = stc_resets;
    end
  endfunction

  // the pulse falls offset_ns after a rising edge of stc_clk
  task automatic stc_pulse(real offset_ns);
    @(posedge stc_clk);
    #(offset_ns * 1ns);
    stc_reset_start = $realtime;
    stc_rst_n = 1'b0;
    #(STC_RESET_NS * 1ns);
    stc_rst_n = 1'b1;
    stc_reset_end = $realtime;
    stc_resets++;
  endtask

  task automatic pause_poll();
    poll_pause = 1'b1;
    while (poll_busy) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic expect_fullness(int program_number, longint low, longint high, string what);
    logic [31:0] value;
    reg_read_value(ADDR_RC_FULL + 8'(program_number), value);
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s: RC_FULL of program %0d is %0d, expected %0d to %0d", what, program_number, value, low, high));
    end
  endtask

  task automatic test_reset_stc_log();
    int program_number;
    longint drain;
    longint ticks;
    logic [31:0] full_before;
    logic [31:0] full_after;
    longint start_ticks;
    int entries_before_core;
    power_on_reset();
    load_case("budget");
    if (!budget_case) fatal("budget case is not flagged for budget mode");
    apply_writes();

    // the budget program with the most fullness left at the end of the case drains in the idle checks
    program_number = -1;
    for (int p = 0; p < 4; p++) begin
      if (shadow[rc_address(ADDR_RC_MODE, p)][0]
          && (program_number < 0 || shadow[rc_address(ADDR_RC_DRAIN, p)][23:0]
                                    < shadow[rc_address(ADDR_RC_DRAIN, program_number)][23:0])) begin
        program_number = p;
      end
    end
    if (program_number < 0) fatal("budget case puts no program in budget mode");
    drain = longint'(shadow[rc_address(ADDR_RC_DRAIN, program_number)][23:0]);

    // STC reset alone, asserted just before, just after and between stc_clk edges, then together
    // with a register port reset
    check_floor = 1'b1;
    restart_log_checks();
    poll_stop = 1'b0;
    start_stream();
    fork
      poll_log();
      begin
        wait_output_fraction(15);
        stc_pulse(STC_PERIOD_NS - 0.05);
        wait_output_fraction(35);
        stc_pulse(0.05);
        wait_output_fraction(50);
        pause_poll();
        stc_reset_start = $realtime;
        reset_domains(1'b0, 1'b1, 1'b1);
        stc_reset_end = stc_reset_start + STC_RESET_NS * 1ns;
        stc_resets++;
        poll_pause = 1'b0;
        wait_output_fraction(70);
        stc_pulse(random_fraction() * STC_PERIOD_NS);
        finish_stream();
        poll_stop = 1'b1;
      end
    join
    $display("rate log with STC resets alone and with a register port reset: %0d entries, %0d drain floors, %0d across an STC reset, %0d pairs across the last",
             log_entries, floor_checks, floor_checks_stc_reset, spans_stc_reset);
    if (floor_checks_stc_reset == 0) fail("no drain floor was checked across an STC reset");
    if (spans_stc_reset == 0) fail("no log entry pair spans the last STC reset");

    // idle: no ticks are credited while the reset is set, a read in the first reg_clk cycle after the
    // release sees no false credit, and ticks after the release drain again
    reg_read_value(ADDR_RC_FULL + 8'(program_number), full_before);
    start_ticks = stc_ticks;
    if (256 * longint'(full_before) < drain * 60) begin
      fail($sformatf("program %0d keeps %0d bits after the case, too few for the idle checks", program_number, full_before));
    end
    @(posedge stc_clk);
    #((STC_PERIOD_NS / 2.0) * 1ns);
    stc_rst_n = 1'b0;
    ticks = stc_ticks - start_ticks;
    #((40 * STC_PERIOD_NS) * 1ns);
    @(posedge reg_clk);
    stc_rst_n = 1'b1;
    stc_resets++;
    reg_read_value(ADDR_RC_FULL + 8'(program_number), full_after);
    if (256 * (longint'(full_after) + 1) <= 256 * longint'(full_before) - drain * (ticks + 4)) begin
      fail($sformatf("RC_FULL of program %0d fell from %0d to %0d across a 40-tick STC reset with %0d ticks before it",
                     program_number, full_before, full_after, ticks));
    end
    $display("program %0d RC_FULL %0d before a 40-tick STC reset, %0d after it", program_number, full_before,
             full_after);
    full_before = full_after;
    start_ticks = stc_ticks;
    #((20 * STC_PERIOD_NS) * 1ns);
    reg_read_value(ADDR_RC_FULL + 8'(program_number), full_after);
    ticks = stc_ticks - start_ticks;
    $display("program %0d RC_FULL %0d after %0d more ticks", program_number, full_after, ticks);
    if (256 * longint'(full_after) > 256 * (longint'(full_before) + 1) - drain * (ticks - 10)) begin
      fail($sformatf("RC_FULL of program %0d fell only from %0d to %0d in %0d ticks after an STC reset, drain %0d",
                     program_number, full_before, full_after, ticks, drain));
    end

    // the same at the minimum length, with the read in the first reg_clk cycle after the release
    reg_read_value(ADDR_RC_FULL + 8'(program_number), full_before);
    start_ticks = stc_ticks;
    stc_pulse(random_fraction() * STC_PERIOD_NS);
    ticks = stc_ticks - start_ticks;
    reg_read_value(ADDR_RC_FULL + 8'(program_number), full_after);
    if (256 * (longint'(full_after) + 1) <= 256 * longint'(full_before) - drain * (ticks + 4)) begin
      fail($sformatf("RC_FULL of program %0d fell from %0d to %0d across a minimum STC reset with %0d ticks",
                     program_number, full_before, full_after, ticks));
    end

    // all three resets together in mid-traffic, then the case again with one more STC reset alone
    entries_before_core = log_entries;
    poll_stop = 1'b0;
    start_stream();
    fork
      poll_log();
      begin
        wait_output_fraction(40);
        pause_poll();
        stc_reset_start = $realtime;
        reset_domains(1'b1, 1'b1, 1'b1);
        stc_reset_end = stc_reset_start + STC_RESET_NS * 1ns;
        stc_resets++;
        expect_fullness(program_number, 0, 0, "after a core reset");
        load_case("budget");
        apply_writes();
        restart_log_checks();
        poll_pause = 1'b0;
        start_stream();
        wait_output_fraction(50);
        stc_pulse(random_fraction() * STC_PERIOD_NS);
        finish_stream();
        poll_stop = 1'b1;
      end
    join
    $display("rate log: %0d entries after the core reset, %0d drain floors, %0d across an STC reset, least margin %0d/256 bit",
             log_entries - entries_before_core, floor_checks, floor_checks_stc_reset, worst_margin);
    if (log_entries == entries_before_core) fail("rate log stayed empty after the resets together");
  endtask

  // findings cases
  task automatic test_findings();
    string names [] = '{"sdh", "infer", "parse", "switch", "passthru", "wpp_switch", "init_switch", "picparams", "small_cu",
                        "run_ahead", "luma_inferred", "chroma_4x4", "merge_one", "last_origin", "bypass_level",
                        "tall_picture", "release_wait", "segment_address"};
    string only = "";
    int runs = 0;
    void'($value$plusargs("only=%s", only));
    power_on_reset();
    foreach (names[i]) begin
      if (only != "" && names[i] != only) begin
        continue;
      end
      if (runs > 0) begin
        reset_domains(1'b1, 1'b1, 1'b1);
      end
      run_case(names[i]);
      check_scope_count();
      runs++;
    end
    if (runs == 0) begin
      fatal({"no findings case named ", only});
    end
  endtask

  // reserved input bits
  localparam logic [15:0] SIDE_RESERVED = 16'hfe00;
  localparam logic [127:0] DESC_RESERVED = {13'h1fff, 55'd0, 1'b1, 59'd0};
  localparam string RESERVED_CASE = "passthru";
  localparam int MAX_LOG_READS = 64;

  logic [31:0] reserved_regs [2][256];
  logic [31:0] reserved_log [2][$];
  longint reserved_cycles [2];

  // entries read at LOG_B in the sweep of every address and after it
  function automatic int reserved_entries(int pass);
    return reserved_log[pass].size() / 2 + int'(reserved_regs[pass][ADDR_LOG_A][31]);
  endfunction

  function automatic void set_reserved_bits();
    for (int i = 0; i < in_count; i++) begin
      in_beats[i] = in_beats[i] | {SIDE_RESERVED, in_beats[i][134] ? DESC_RESERVED : 128'd0};
    end
  endfunction

  // Every program of the case is put in budget mode with qp_min and qp_max at its fixed QP, so that
  // the output stays bit-exact while RC_FULL and the rate log fill.
  task automatic reserved_pass(int pass);
    logic [31:0] log_a;
    logic [31:0] log_b;
    logic [5:0] qp;
    reset_domains(1'b1, 1'b0, 1'b0);
    load_case(RESERVED_CASE);
    if (pass == 1) begin
      set_reserved_bits();
      case_name = {RESERVED_CASE, " with reserved bits set"};
    end
    apply_writes();
    for (int p = 0; p < 4; p++) begin
      if (meta[6][p]) begin
        qp = shadow[rc_address(ADDR_RC_MODE, p)][13:8];
        reg_write_value(rc_address(ADDR_RC_MODE, p), shadow[rc_address(ADDR_RC_MODE, p)] | 32'h1);
        reg_write_value(rc_address(ADDR_RC_RANGE, p), {10'd0, qp, 10'd0, qp});
      end
    end
    start_stream();
    finish_stream();
    reserved_cycles[pass] = last_out_cycle - first_in_cycle;
    check_schedule(RESERVED_CASE, reserved_cycles[pass]);

    // every address in turn, which pops one log entry at LOG_B, then the rest of the log
    for (int a = 0; a < 256; a++) begin
      reg_read_value(8'(a), reserved_regs[pass][a]);
    end
    reserved_log[pass].delete();
    forever begin
      reg_read_value(ADDR_LOG_A, log_a);
      if (!log_a[31]) begin
        break;
      end
      reg_read_value(ADDR_LOG_B, log_b);
      reserved_log[pass].push_back(log_a);
      reserved_log[pass].push_back(log_b);
      if (reserved_log[pass].size() > MAX_LOG_READS) begin
        fail("rate log does not empty");
        break;
      end
    end
  endtask

  // The case runs with every reserved input bit at 0 and then at 1, and both runs must leave the
  // same output and registers. stc_clk is stopped, so that no drain moves the fullness and no tick
  // opens a clock enable.
  task automatic test_reserved();
    int programs;
    stc_running = 1'b0;
    reserved_pass(0);
    reserved_pass(1);
    stc_running = 1'b1;

    programs = 0;
    for (int p = 0; p < 4; p++) begin
      if (meta[6][p] && reserved_regs[0][ADDR_RC_FULL + 8'(p)] != 0) begin
        programs++;
      end
    end
    if (programs == 0 || reserved_log[0].size() == 0 || reserved_regs[0][ADDR_SCOPE] == 0) begin
      fatal($sformatf("case %s leaves RC_FULL, the rate log or SCOPE_COUNT at 0", RESERVED_CASE));
    end

    for (int a = 0; a < 256; a++) begin
      if (reserved_regs[1][a] !== reserved_regs[0][a]) begin
        fail($sformatf("register %h reads %h with reserved bits set, %h with them at 0", a, reserved_regs[1][a],
                       reserved_regs[0][a]));
      end
    end
    if (reserved_log[1].size() != reserved_log[0].size()) begin
      fail($sformatf("rate log holds %0d entries with reserved bits set, %0d with them at 0", reserved_entries(1),
                     reserved_entries(0)));
    end else begin
      foreach (reserved_log[0][i]) begin
        if (reserved_log[1][i] !== reserved_log[0][i]) begin
          fail($sformatf("%s of log entry %0d after the sweep reads %h with reserved bits set, %h with them at 0",
                         i % 2 ? "LOG_B" : "LOG_A", i / 2 + 1, reserved_log[1][i], reserved_log[0][i]));
        end
      end
    end
    $display("reserved bits: case %s in %0d and %0d cycles, SCOPE_COUNT %0d, %0d programs with fullness, %0d log entries",
             RESERVED_CASE, reserved_cycles[0], reserved_cycles[1], reserved_regs[0][ADDR_SCOPE], programs,
             reserved_entries(0));
  endtask

  // core reset alone
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] held;
    bit done;
    int served_before;
    int served_after;
    power_on_reset();

    // mid-traffic
    for (int round = 0; round < 2; round++) begin
      load_case(background_case);
      apply_writes();
      start_stream();
      wait_output_fraction(round == 0 ? 30 : 70);
      #((random_fraction() * core_period_ns) * 1ns);
      reset_domains(1'b1, 1'b0, 1'b0);
      run_case(background_case);
    end

    // every region idle
    load_case(short_case);
    stc_running = 1'b0;
    wait_regions_idle();
    reset_domains(1'b1, 1'b0, 1'b0);
    stc_running = 1'b1;
    run_case(short_case);

    // core reset during a read
    served_before = 0;
    served_after = 0;
    for (int step = 0; step < 26; step++) begin
      held = 32'h0028_0005 + 32'(step % 4);
      reg_write_value(ADDR_RC_RANGE + 4, held);
      fork
        reg_access(1'b0, ADDR_RC_RANGE + 4, 32'h0, value, done);
        begin
          @(posedge reg_req);
          #((step == 25 ? 0.0 : step * 4.0 + random_fraction() * core_period_ns) * 1ns);
          core_rst_n = 1'b0;
          #((step == 25 ? 200.0 : CORE_RESET_NS) * 1ns);
          core_rst_n = 1'b1;
        end
      join
      reset_shadow();
      if (!done) begin
        fail("read across a core reset did not complete");
      end else if (value == held) begin
        served_before++;
      end else if (value == 32'h0033_0000) begin
        served_after++;
      end else begin
        fail($sformatf("read across a core reset returned %h, neither %h nor the reset value", value, held));
      end
      reg_expect(ADDR_RC_RANGE + 4, 32'h0033_0000, "RC_RANGE after core reset");
    end
    $display("reads across a core reset: %0d served before it, %0d after it", served_before, served_after);
    if (served_before == 0 || served_after == 0) begin
      fail("the reset offsets did not reach both outcomes of a read across a core reset");
    end
    run_case(short_case);
  endtask

  // register port reset alone
  task automatic reg_reset_in_transfer(int step, logic [7:0] addr);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit done;
    bit write;
    write = step % 2 == 0;
    old_value = shadow[addr];
    new_value = random32() & write_mask(addr);

    // in half of the steps the host keeps reg_req high through the reset
    reg_keep_request = step % 4 >= 2;
    fork
      reg_access(write, addr, new_value, value, done);
      begin
        @(posedge reg_req);
        #((step * 2.5 + random_fraction() * REG_PERIOD_NS / 4.0) * 1ns);
        reset_domains(1'b0, 1'b1, 1'b0);
      end
    join
    if (reg_keep_request && !done) begin
      fail($sformatf("%s of %h held through a register port reset was not served", write ? "write" : "read", addr));
    end
    reg_keep_request = 1'b0;
    if (done && !write && value != old_value) begin
      fail($sformatf("read of %h around a register port reset returned %h, expected %h", addr, value, old_value));
    end

    reg_read_value(addr, value);
    if (value == new_value && write) begin
      shadow[addr] = new_value;
    end else if (value != old_value || (write && done)) begin
      fail($sformatf("register %h reads %h after a write %s by a register port reset (old %h, new %h)",
                     addr, value, done ? "held" : "cut", old_value, new_value));
    end
  endtask

  task automatic test_reset_reg();
    logic [7:0] scratch;
    power_on_reset();
    load_case(background_case);
    apply_writes();
    scratch = ADDR_RC_DRAIN;
    for (int p = 3; p >= 0; p--) begin
      if (!shadow[rc_address(ADDR_RC_MODE, p)][0]) begin
        scratch = ADDR_RC_DRAIN + 8'(4 * p);
      end
    end
    loop_stop = 1'b0;
    fork
      traffic_loop();
      begin
        wait_output_fraction(20);
        reset_domains(1'b0, 1'b1, 1'b0);
        for (int step = 0; step < 48; step++) begin
          reg_reset_in_transfer(step, scratch);
        end
        for (int a = 16; a < 32; a++) begin
          reg_expect(8'(a), shadow[a], "register after register port resets");
        end
        loop_stop = 1'b1;
      end
    join
    $display("traffic repeated %0d times during register port resets", loop_runs);
  endtask

  // stc reset alone
  task automatic test_reset_stc();
    power_on_reset();
    load_case(background_case);
    apply_writes();
    loop_stop = 1'b0;
    fork
      traffic_loop();
      begin
        for (int pulse = 0; pulse < 4; pulse++) begin
          #((200.0 + random_fraction() * 600.0) * 1ns);
          reset_domains(1'b0, 1'b0, 1'b1);
          for (int p = 0; p < 4; p++) begin
            if (!shadow[rc_address(ADDR_RC_MODE, p)][0]) begin
              reg_expect(ADDR_RC_FULL + 8'(p), 32'h0, "RC_FULL in fixed QP mode after STC reset");
            end
          end
        end
        stc_running = 1'b0;
        #1000ns;
        stc_running = 1'b1;
        #500ns;
        loop_stop = 1'b1;
      end
    join
    $display("traffic repeated %0d times during STC resets", loop_runs);
  endtask

  // all resets from random states
  task automatic scramble_inputs(bit stream, bit registers, bit register_writes, real duration);
    if (stream) begin
      port_mode = PORT_RANDOM;
    end
    if (registers) begin
      reg_checks_on = 1'b0;
      reg_junk_writes = register_writes;
      reg_junk = 1'b1;
    end
    #((duration + random_fraction() * REG_PERIOD_NS) * 1ns);
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    bit done;
    int pattern;
    reset_shadow();
    scramble_inputs(1'b1, 1'b1, 1'b1, 300.0);
    reset_domains(1'b1, 1'b1, 1'b1);
    core_checks_on = 1'b1;
    run_case(short_case);

    scramble_inputs(1'b1, 1'b0, 1'b0, 100.0);
    reset_domains(1'b1, 1'b0, 1'b0);
    run_case(short_case);

    scramble_inputs(1'b0, 1'b1, 1'b0, 100.0);
    reset_domains(1'b0, 1'b1, 1'b0);
    run_case(short_case);

    reset_domains(1'b0, 1'b0, 1'b1);
    run_case(short_case);

    scramble_inputs(1'b1, 1'b1, 1'b1, 100.0);
    reset_domains(1'b1, 1'b1, 1'b1);
    run_case(short_case);

    // resets in each cycle of a register transfer
    for (int step = 0; step < 288; step++) begin
      pattern = step % 3;
      fork
        reg_access(1'b1, ADDR_RC_DRAIN + 8, 32'h0000_1234 + 32'(step), value, done);
        begin
          @(posedge reg_req);
          #(((step / 3) * core_period_ns + random_fraction() * core_period_ns) * 1ns);
          reset_domains(pattern != 1, pattern != 0, pattern == 2);
        end
      join
      reg_read_value(ADDR_RC_DRAIN + 8, value);
      if (value != 32'h0000_1234 + 32'(step) && value != shadow[ADDR_RC_DRAIN + 8]) begin
        fail($sformatf("RC_DRAIN reads %h after a reset in a write of %h (before %h)",
                       value, 32'h0000_1234 + 32'(step), shadow[ADDR_RC_DRAIN + 8]));
      end
      shadow[ADDR_RC_DRAIN + 8] = value;
      if (step % 24 == 23) begin
        run_case(short_case);
      end
    end
  endtask

  // register map
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    bit nonzero_status;
    power_on_reset();

    // reset values
    for (int a = 0; a < 256; a++) begin
      reg_read_value(8'(a), value);
      if (8'(a) == ADDR_STATUS) begin
        if (value[31:4] != 0) fail($sformatf("STATUS reads %h", value));
      end else if (value !== reset_value(8'(a))) begin
        fail($sformatf("register %h reads %h after reset, expected %h", a, value, reset_value(8'(a))));
      end
    end

    // all ones, then distinct values, then zeros
    for (int round = 0; round < 3; round++) begin
      for (int a = 0; a < 256; a++) begin
        case (round)
          0: pattern = 32'hffff_ffff;
          1: pattern = 32'h5a00_0000 ^ (32'(a) * 32'h0102_0408) ^ 32'(a << 8) ^ 32'(a);
          default: pattern = 32'h0;
        endcase
        reg_write_value(8'(a), pattern);
      end
      for (int a = 0; a < 256; a++) begin
        reg_read_value(8'(a), value);
        if (8'(a) == ADDR_STATUS) begin
          if (value[31:4] != 0) fail($sformatf("STATUS reads %h", value));
        end else if (value !== shadow[a]) begin
          fail($sformatf("register %h reads %h after writes, expected %h", a, value, shadow[a]));
        end
      end
    end

    // core reset restores every register
    for (int a = 16; a < 32; a++) begin
      reg_write_value(8'(a), random32());
    end
    reset_domains(1'b1, 1'b0, 1'b0);
    for (int a = 0; a < 256; a++) begin
      if (8'(a) != ADDR_STATUS) begin
        reg_expect(8'(a), reset_value(8'(a)), "register after core reset");
      end
    end

    // clock enables when idle and under traffic
    stc_running = 1'b0;
    wait_regions_idle();
    stc_running = 1'b1;
    load_case(short_case);
    apply_writes();
    nonzero_status = 1'b0;
    start_stream();
    fork
      finish_stream();
      while (port_mode == PORT_STREAM) begin
        reg_read_value(ADDR_STATUS, value);
        if (value[31:4] != 0) fail($sformatf("STATUS reads %h", value));
        if (value[3:0] != 0) nonzero_status = 1'b1;
      end
    join
    if (!nonzero_status) fail("STATUS showed no open clock enable during traffic");
  endtask

  // random gaps and stalls
  task automatic test_backpressure();
    power_on_reset();
    gap_percent = 30;
    stall_percent = 40;
    run_case(background_case);
    gap_percent = 70;
    stall_percent = 10;
    run_case(short_case);
    gap_percent = 5;
    stall_percent = 85;
    run_case(background_case);

    // one output beat in 256 cycles, so that the last slice bytes of a stream wait in the encoder
    gap_percent = 0;
    stall_percent = 0;
    pace_cycles = 256;
    void'($value$plusargs("pace=%d", pace_cycles));
    run_case(short_case);

    // Only the last four beats are paced, one in 2000 cycles. The final slice of this case then
    // ends with bytes still in the encoder after its last token and bit report have gone.
    pace_cycles = 2000;
    pace_tail = 4;
    run_case(tail_case);
    pace_cycles = 0;
    pace_tail = 0;
  endtask

  // LOG_B read served in the core_clk cycle of a new log entry
  localparam int SERVE_LAG = 3;
  localparam int FILL_CTBS = 16;
  localparam int COLLIDE_WINDOW = 2;
  localparam int COLLIDE_GUESS = 56;

  logic [143:0] ctb_header_in [$];
  logic [143:0] ctb_header_out [$];
  logic [143:0] ctb_unit_in [$];
  logic [143:0] ctb_unit_out [$];
  logic [39:0] ctb_writes [$];
  logic [31:0] drained_a [$];
  logic [31:0] drained_b [$];
  int collide_trials = 0;

  // parameter sets of picparams, then its first segment, which is one CTB of program 1
  task automatic load_ctb_source();
    int unit;
    int nal_units;
    int slice_unit;
    int desc_first;
    int slice_first;
    int slice_last;
    load_case("picparams");
    desc_first = -1;
    for (int i = 0; i < in_count && desc_first < 0; i++) begin
      if (in_beats[i][128] && in_beats[i][134]) begin
        desc_first = i;
      end
    end
    if (desc_first < 0 || in_beats[desc_first][136:135] != 2'd1) fatal("picparams does not begin with a segment of program 1");

    slice_first = desc_first;
    while (slice_first < in_count && !in_beats[slice_first][129]) begin
      slice_first++;
    end
    slice_first++;
    slice_last = slice_first;
    while (slice_last < in_count && !in_beats[slice_last][129]) begin
      slice_last++;
    end
    if (slice_last >= in_count || in_beats[slice_first][134]) fatal("no slice after the first descriptor of picparams");

    nal_units = 0;
    for (int i = 0; i < desc_first; i++) begin
      if (in_beats[i][128]) begin
        nal_units++;
      end
    end
    slice_unit = nal_units;
    if (slice_unit >= unit_count || unit_program[slice_unit] != 2'd1 || !unit_slice[slice_unit]) begin
      fatal("output units of picparams do not follow its input units");
    end

    ctb_header_in.delete();
    ctb_header_out.delete();
    ctb_unit_in.delete();
    ctb_unit_out.delete();
    ctb_writes.delete();
    for (int i = 0; i < desc_first; i++) begin
      ctb_header_in.push_back(in_beats[i]);
    end
    for (int i = 0; i < unit_first[slice_unit]; i++) begin
      ctb_header_out.push_back(out_beats[i]);
    end
    for (int i = desc_first; i <= slice_last; i++) begin
      ctb_unit_in.push_back(in_beats[i]);
    end
    unit = unit_first[slice_unit];
    do begin
      ctb_unit_out.push_back(out_beats[unit]);
      unit++;
    end while (!out_beats[unit - 1][129]);
    for (int i = 0; i < write_count; i++) begin
      ctb_writes.push_back(write_list[i]);
    end
  endtask

  // the parameter sets, then the CTB of program 1 repeated
  task automatic make_ctb_stream(int copies);
    case_name = $sformatf("picparams parameter sets and %0d CTBs of program 1", copies);
    in_count = 0;
    out_count = 0;
    foreach (ctb_header_in[i]) begin
      in_beats[in_count] = ctb_header_in[i];
      in_count++;
    end
    foreach (ctb_header_out[i]) begin
      out_beats[out_count] = ctb_header_out[i];
      out_count++;
    end
    for (int copy = 0; copy < copies; copy++) begin
      foreach (ctb_unit_in[i]) begin
        in_beats[in_count] = ctb_unit_in[i];
        in_count++;
      end
      foreach (ctb_unit_out[i]) begin
        out_beats[out_count] = ctb_unit_out[i];
        out_count++;
      end
    end
    write_count = 0;
    budget_case = 1'b0;
    build_units();
  endtask

  task automatic drain_log();
    logic [31:0] log_a;
    logic [31:0] log_b;
    drained_a.delete();
    drained_b.delete();
    forever begin
      reg_read_value(ADDR_LOG_A, log_a);
      if (!log_a[31]) begin
        if (log_a != 0) begin
          fail($sformatf("LOG_A %h with the log empty", log_a));
        end
        break;
      end
      reg_read_value(ADDR_LOG_B, log_b);
      drained_a.push_back(log_a);
      drained_b.push_back(log_b);
      if (drained_a.size() > FILL_CTBS + 1) begin
        fail("rate log holds more entries than were made");
        break;
      end
    end
  endtask

  // The read request is seen at a reg_clk edge and served in the third core_clk cycle after it, after
  // two synchronizer flops and the sample, so counting core_clk edges from a reg_clk edge sets the
  // serve cycle exactly. The stream starts offset cycles before the serve cycle.
  task automatic collide_read(logic [7:0] addr, int offset, output logic [31:0] value);
    int ratio;
    int lead;
    int start_edge;
    bit done;
    ratio = int'(REG_PERIOD_NS / core_period_ns);
    if (real'(ratio) * core_period_ns != REG_PERIOD_NS) fatal("reg_clk period is not a whole number of core_clk periods");
    lead = offset > SERVE_LAG - 1 ? (offset - SERVE_LAG + ratio) / ratio : 1;
    start_edge = ratio * lead + SERVE_LAG - offset;
    @(posedge reg_clk);
    fork
      begin
        repeat (start_edge) begin
          @(posedge core_clk);
        end
        start_stream();
      end
      begin
        repeat (lead - 1) begin
          @(posedge reg_clk);
        end
        reg_access(1'b0, addr, 32'h0, value, done);
        if (!done) fail($sformatf("read of %h aborted", addr));
      end
    join
  endtask

  // One trial from a core reset. The log is first left empty, with a nonzero fullness for program 1,
  // or filled with 16 entries. A read of LOG_B, or of LOG_A on a full log, then meets the entry of one
  // more CTB. seen tells whether the read found the entry (LOG_B) or its overflow (LOG_A), kept
  // whether the entry was read back, and flagged whether the overflow bit showed after the read.
  task automatic collide_trial(bit full, bit read_head, int offset, output bit seen, output bit kept,
                               output bit flagged);
    logic [31:0] value;
    logic [31:0] fullness;
    string what;
    int left;
    seen = 1'b0;
    kept = 1'b0;
    flagged = 1'b0;
    collide_trials++;
    what = $sformatf("%s log, %s served %0d cycles after the stream start", full ? "full" : "empty",
                     read_head ? "LOG_A" : "LOG_B", offset);

    // the same timeline from the reset in every trial
    @(posedge reg_clk);
    core_rst_n = 1'b0;
    #(CORE_RESET_NS * 1ns);
    core_rst_n = 1'b1;
    reset_shadow();
    foreach (ctb_writes[i]) begin
      reg_write_value(ctb_writes[i][39:32], ctb_writes[i][31:0]);
    end

    // budget mode with qp_min and qp_max at the fixed QP, so that the output stays bit-exact
    reg_write_value(rc_address(ADDR_RC_MODE, 1), shadow[rc_address(ADDR_RC_MODE, 1)] | 32'h1);
    reg_write_value(rc_address(ADDR_RC_RANGE, 1), {10'd0, shadow[rc_address(ADDR_RC_MODE, 1)][13:8],
                                                  10'd0, shadow[rc_address(ADDR_RC_MODE, 1)][13:8]});

    make_ctb_stream(full ? FILL_CTBS : 2);
    start_stream();
    finish_stream();
    if (!full) begin
      drain_log();
      if (drained_a.size() != 2 || drained_a[0][30]) begin
        fail($sformatf("%s: %0d log entries from 2 CTBs, overflow bit %b", what, drained_a.size(), drained_a[0][30]));
      end
    end
    reg_read_value(ADDR_RC_FULL + 8'd1, fullness);
    if (!full && fullness == 0) fatal("program 1 has no fullness after two CTBs");

    make_ctb_stream(1);
    collide_read(read_head ? ADDR_LOG_A : ADDR_LOG_B, offset, value);
    finish_stream();
    drain_log();
    if (show_log) begin
      $display("%s: read %h, %0d entries left, fullness of the new entry %0d", what, value, drained_a.size(), fullness);
      foreach (drained_a[i]) begin
        $display("  LOG_A %h LOG_B %h", drained_a[i], drained_b[i]);
      end
    end

    // entries in order, all of program 1, and an overflow bit only on the first
    foreach (drained_a[i]) begin
      if (drained_a[i][29:28] != 2'd1) fail($sformatf("%s: entry %0d of program %0d", what, i, drained_a[i][29:28]));
      if (i > 0 && drained_a[i][30]) fail($sformatf("%s: overflow bit on entry %0d after a LOG_B read", what, i));
      if (i > 0 && drained_b[i] < drained_b[i - 1]) begin
        fail($sformatf("%s: fullness falls from %0d to %0d in the log with no drain", what, drained_b[i - 1], drained_b[i]));
      end
    end

    if (!full) begin
      seen = value != 0;
      kept = seen || drained_a.size() != 0;
      if (seen && value != fullness) begin
        fail($sformatf("%s: LOG_B returned %0d, neither 0 nor the fullness %0d of the new entry", what, value, fullness));
      end else if (seen && drained_a.size() != 0) begin
        fail($sformatf("%s: %0d entries left after LOG_B returned the only one", what, drained_a.size()));
      end else if (!seen && drained_a.size() == 0) begin
        fail($sformatf("%s: LOG_B returned 0 from the empty log and the new entry is lost", what));
      end else if (!seen && (drained_a.size() != 1 || drained_b[0] != fullness || drained_a[0][30])) begin
        fail($sformatf("%s: %0d entries left where the new entry alone is expected", what, drained_a.size()));
      end
      return;
    end

    // full log: a LOG_B read has popped the first of the 16 entries
    left = read_head ? FILL_CTBS : FILL_CTBS - 1;
    flagged = drained_a.size() > 0 && drained_a[0][30];
    if (read_head) begin
      seen = value[30];
      if (!value[31]) fail($sformatf("%s: LOG_A %h shows no head", what, value));
    end
    if (drained_a.size() == left + 1) begin
      kept = 1'b1;
      if (drained_b[left] != fullness) begin
        fail($sformatf("%s: last entry has fullness %0d, the new entry %0d", what, drained_b[left], fullness));
      end
      if (flagged) fail($sformatf("%s: overflow bit with no entry lost", what));
      if (read_head) fail($sformatf("%s: the full log took the new entry with no pop", what));
    end else if (drained_a.size() == left) begin
      if (read_head && !flagged) fail($sformatf("%s: entry dropped with no overflow bit and no LOG_B read", what));
    end else begin
      fail($sformatf("%s: %0d entries left, expected %0d or %0d", what, drained_a.size(), left, left + 1));
    end
  endtask

  // offset at which the push meets the read, found from both sides of a guess
  task automatic locate_push(bit full, int guess, output int boundary);
    int low;
    int high;
    int step;
    int middle;
    bit seen;
    bit kept;
    bit flagged;
    low = guess;
    high = guess + 1;
    step = 4;
    collide_trial(full, full, low, seen, kept, flagged);
    while (seen) begin
      high = low;
      low = low - step;
      step = 2 * step;
      if (step > 65536) fatal("the read never misses the new entry");
      collide_trial(full, full, low, seen, kept, flagged);
    end
    if (high == guess + 1) begin
      collide_trial(full, full, high, seen, kept, flagged);
      while (!seen) begin
        low = high;
        high = high + step;
        step = 2 * step;
        if (step > 65536) fatal("the read never finds the new entry");
        collide_trial(full, full, high, seen, kept, flagged);
      end
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      collide_trial(full, full, middle, seen, kept, flagged);
      if (seen) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    boundary = low;
  endtask

  task automatic test_log_collision();
    int empty_push;
    int full_push;
    bit seen;
    bit kept;
    bit flagged;
    power_on_reset();

    // no STC ticks, so that no drain delays a QP request
    stc_running = 1'b0;
    load_ctb_source();

    // empty log: the read returns the entry when the push comes before its serve cycle
    locate_push(1'b0, COLLIDE_GUESS, empty_push);
    for (int offset = empty_push - COLLIDE_WINDOW; offset <= empty_push + COLLIDE_WINDOW; offset++) begin
      collide_trial(1'b0, 1'b0, offset, seen, kept, flagged);
      if (seen != (offset > empty_push)) fail($sformatf("the push moved between trials at offset %0d", offset));
    end

    // Full log: LOG_A shows the overflow once the push has been dropped. A pop that reaches the log
    // before or with the push leaves room for it, the push in the serve cycle must be kept or flagged,
    // and a later read clears the overflow of an entry dropped before it.
    locate_push(1'b1, empty_push, full_push);
    for (int offset = full_push - COLLIDE_WINDOW; offset <= full_push + COLLIDE_WINDOW; offset++) begin
      collide_trial(1'b1, 1'b0, offset, seen, kept, flagged);
      if (offset < full_push && !kept) begin
        fail($sformatf("full log, LOG_B served %0d cycles after the stream start: the new entry is lost", offset));
      end else if (offset == full_push && !kept && !flagged) begin
        fail($sformatf("full log, LOG_B served %0d cycles after the stream start: the new entry is lost with no overflow bit",
                       offset));
      end else if (offset > full_push && kept) begin
        fail($sformatf("the push moved between trials at offset %0d", offset));
      end
    end
    $display("log collision: push %0d cycles after the stream start with the log empty, %0d with it full, %0d trials",
             empty_push, full_push, collide_trials);
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = {32'(seed) ^ 32'h2545_f491, 32'h9e37_79b9 ^ 32'(seed * 7919)};
      repeat (8) begin
        void'(random32());
      end
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("background=%s", background_case));
    void'($value$plusargs("short=%s", short_case));
    show_log = $test$plusargs("show_log");
    $display("test %s, core_clk period %0.4f ns, cases from %s", test, core_period_ns, case_dir);

    case (test)
      "workload": test_workload();
      "budget": test_budget();
      "findings": begin
        test_findings();
        test_reserved();
      end
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_stc": test_reset_stc();
      "reset_stc_log": test_reset_stc_log();
      "reset_all": test_reset_all();
      "regs": test_regs();
      "backpressure": test_backpressure();
      "log_collision": test_log_collision();
      default: fatal({"unknown test ", test});
    endcase
    end_run();
  end

endmodule
