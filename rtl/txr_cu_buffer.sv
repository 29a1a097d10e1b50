module txr_cu_buffer (
  input  logic                  clk,
  input  logic                  clk_en,
  input  logic                  rst,
  output logic                  busy,

  input  logic                  dw_valid,
  output logic                  dw_ready,
  input  logic                  dw_buf,
  input  logic [8:0]            dw_group,
  input  logic [255:0]          dw_data,

  input  logic                  rr_valid,
  output logic                  rr_ready,
  input  logic                  rr_buf,
  input  logic [8:0]            rr_group,
  output logic [255:0]          rr_rdata,
  output logic                  rr_rdata_valid,

  input  logic                  rw_valid,
  output logic                  rw_ready,
  input  logic                  rw_buf,
  input  logic [8:0]            rw_group,
  input  logic [255:0]          rw_data,

  input  logic                  er_valid,
  output logic                  er_ready,
  input  logic                  er_buf,
  input  logic [8:0]            er_group,
  output logic [255:0]          er_rdata,
  output logic                  er_rdata_valid,

  input  logic                  ds_buf,
  input  logic                  ds_ctb_valid,
  input  logic [11:0]           ds_ctb_addr,
  input  logic [1:0]            ds_program,
  input  logic                  ds_sdh,
  input  logic [5:0]            ds_cb_offset,
  input  logic [5:0]            ds_cr_offset,
  input  logic                  ds_node_valid,
  input  logic [6:0]            ds_node_index,
  input  logic                  ds_node_split,
  input  logic                  ds_node_cu,
  input  logic                  ds_cu_valid,
  input  logic [2:0]            ds_cu_x8,
  input  logic [2:0]            ds_cu_y8,
  input  logic [2:0]            ds_cu_log2,
  input  logic [5:0]            ds_cu_qp,
  input  logic                  ds_cu_intra,
  input  logic                  ds_cu_bypass,
  input  logic                  ds_cu_keep,
  input  logic                  ds_tu_valid,
  input  logic [3:0]            ds_tu_x4,
  input  logic [3:0]            ds_tu_y4,
  input  logic                  ds_tu_ts,
  input  logic [1:0]            ds_tu_scan,
  input  logic                  ds_tuc_valid,
  input  logic [2:0]            ds_tuc_x8,
  input  logic [2:0]            ds_tuc_y8,
  input  logic                  ds_tuc_ts_cb,
  input  logic                  ds_tuc_ts_cr,
  input  logic [1:0]            ds_tuc_scan,
  input  logic                  ds_done_valid,
  input  logic [6:0]            ds_done_cells,

  input  logic                  rq_nz_valid,
  input  logic                  rq_nz_buf,
  input  logic [8:0]            rq_nz_group,
  input  logic                  rq_nz_value,
  input  logic                  rq_qp_valid,
  input  logic                  rq_qp_buf,
  input  logic [5:0]            rq_qp_value,
  input  logic                  rq_done_valid,
  input  logic                  rq_done_buf,
  input  logic [6:0]            rq_done_cells,

  input  logic                  er_release_valid,
  input  logic                  er_release_buf,

  output logic [1:0]            buf_free,
  output logic [1:0][84:0]      side_split,
  output logic [1:0][84:0]      side_cu_node,
  output logic [1:0][255:0]     side_ts_luma,
  output logic [1:0][255:0][1:0] side_scan_luma,
  output logic [1:0][63:0]      side_ts_cb,
  output logic [1:0][63:0]      side_ts_cr,
  output logic [1:0][63:0][1:0] side_scan_chroma,
  output logic [1:0][63:0][5:0] side_qp_in,
  output logic [1:0][63:0]      side_intra,
  output logic [1:0][63:0]      side_bypass,
  output logic [1:0][63:0]      side_keep,
  output logic [1:0][383:0]     side_nz,
  output logic [1:0][5:0]       side_qp_out,
  output logic [1:0][1:0]       side_program,
  output logic [1:0][11:0]      side_ctb_addr,
  output logic [1:0]            side_sdh,
  output logic [1:0][5:0]       side_cb_offset,
  output logic [1:0][5:0]       side_cr_offset,
  output logic [1:0][6:0]       dec_done,
  output logic [1:0][6:0]       rq_done
);

  // word striping over the three macros of a buffer
  function automatic logic [7:0] group_row(input logic [8:0] group);
    logic [9:0] word;
    word = {group, 1'b0};
    return 8'(word / 10'd3);
  endfunction

  function automatic logic [1:0] group_phase(input logic [8:0] group);
    logic [9:0] word;
    word = {group, 1'b0};
    return 2'(word % 10'd3);
  endfunction

  // arbitration
  logic rw_hits_dw;
  logic rw_hits_er;
  logic dw_hits_er;
  logic rw_hits_rr;
  logic dw_hits_rr;
  logic er_free;
  logic dw_grant;
  logic rr_grant;
  logic rw_grant;
  logic er_grant;

  assign rw_hits_dw = rw_valid && rw_buf == dw_buf;
  assign rw_hits_er = rw_valid && rw_buf == er_buf;
  assign dw_hits_er = dw_valid && dw_buf == er_buf;
  assign rw_hits_rr = rw_valid && rw_buf == rr_buf;
  assign dw_hits_rr = dw_valid && dw_buf == rr_buf;
  assign er_free = !rw_hits_er && !dw_hits_er;

  // requantizer reads go last because its lanes leave spare port cycles
  // one read is granted in a cycle, as both reads return on one bus
  assign rw_ready = clk_en;
  assign dw_ready = clk_en && !rw_hits_dw;
  assign er_ready = clk_en && er_free;
  assign rr_ready = clk_en && !rw_hits_rr && !dw_hits_rr && !(er_valid && er_free);

  assign rw_grant = rw_valid && rw_ready;
  assign dw_grant = dw_valid && dw_ready;
  assign er_grant = er_valid && er_ready;
  assign rr_grant = rr_valid && rr_ready;

  // request stage, one group access per buffer
  logic [1:0]        access_valid;
  logic [1:0]        access_write;
  logic [1:0][7:0]   access_row;
  logic [1:0][1:0]   access_phase;
  logic [1:0][255:0] access_data;

  // Each request's row and phase are formed before arbitration, so that the grants only
  // select them and the division by three stays off the path from the remote requesters.
  logic [3:0][7:0] request_row;
  logic [3:0][1:0] request_phase;

  assign request_row = {group_row(er_group), group_row(dw_group), group_row(rw_group), group_row(rr_group)};
  assign request_phase = {group_phase(er_group), group_phase(dw_group), group_phase(rw_group), group_phase(rr_group)};

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic       pick_rw;
    logic       pick_dw;
    logic       pick_er;
    logic       pick_rr;
    logic [3:0] source;

    assign pick_rw = rw_grant && rw_buf == b[0];
    assign pick_dw = dw_grant && dw_buf == b[0];
    assign pick_er = er_grant && er_buf == b[0];
    assign pick_rr = rr_grant && rr_buf == b[0];

    // one-hot request select, requantizer reads by default
    assign source = {!pick_rw && !pick_dw && pick_er, !pick_rw && pick_dw, pick_rw,
                     !pick_rw && !pick_dw && !pick_er};

    always_ff @(posedge clk) begin
      if (rst) begin
        access_valid[b] <= 1'b0;
      end else begin
        access_valid[b] <= pick_rw || pick_dw || pick_er || pick_rr;
      end
    end

    always_ff @(posedge clk) begin
      access_write[b] <= pick_rw || pick_dw;
      access_row[b] <= ({8{source[0]}} & request_row[0]) | ({8{source[1]}} & request_row[1]) |
                       ({8{source[2]}} & request_row[2]) | ({8{source[3]}} & request_row[3]);
      access_phase[b] <= ({2{source[0]}} & request_phase[0]) | ({2{source[1]}} & request_phase[1]) |
                         ({2{source[2]}} & request_phase[2]) | ({2{source[3]}} & request_phase[3]);
      if (pick_rw) begin
        access_data[b] <= rw_data;
      end else if (pick_dw) begin
        access_data[b] <= dw_data;
      end
    end
  end

  // read return tracking
  logic       read_valid;
  logic       read_to_encoder;
  logic       read_buf;
  logic       return_valid;
  logic       return_to_encoder;
  logic       return_buf;
  logic [1:0] return_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_valid <= er_grant || rr_grant;
      return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_to_encoder <= er_grant;
    read_buf <= er_grant ? er_buf : rr_buf;
    return_to_encoder <= read_to_encoder;
    return_buf <= read_buf;
    return_phase <= access_phase[read_buf];
  end

  // macros
  logic [5:0]        ram_ce;
  logic [5:0]        ram_we;
  logic [5:0][7:0]   ram_addr;
  logic [5:0][127:0] ram_wdata;
  logic [5:0][127:0] ram_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 3; m++) begin : g_macro
      logic holds_first;
      logic holds_second;

      assign holds_first = access_phase[b] == 2'(m);
      assign holds_second = access_phase[b] == 2'((m + 2) % 3);
      assign ram_ce[3 * b + m] = access_valid[b] && (holds_first || holds_second);
      assign ram_we[3 * b + m] = access_write[b];
      assign ram_wdata[3 * b + m] = holds_first ? access_data[b][127:0] : access_data[b][255:128];
      if (m == 0) begin : g_carry
        // the second word of a group in phase 2 wraps to the next row of macro 0
        assign ram_addr[3 * b + m] = access_row[b] + 8'(holds_second);
      end else begin : g_plain
        assign ram_addr[3 * b + m] = access_row[b];
      end
    end
  end

  txr_sram_cu u_ram [5:0] (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read data
  logic [127:0] first_word;
  logic [127:0] second_word;

  always_comb begin
    first_word = ram_rdata[3 * return_buf];
    second_word = ram_rdata[3 * return_buf + 1];
    case (return_phase)
      2'd1: begin
        first_word = ram_rdata[3 * return_buf + 1];
        second_word = ram_rdata[3 * return_buf + 2];
      end
      2'd2: begin
        first_word = ram_rdata[3 * return_buf + 2];
        second_word = ram_rdata[3 * return_buf];
      end
      default: begin
      end
    endcase
  end

  assign er_rdata = {second_word, first_word};
  assign rr_rdata = {second_word, first_word};
  assign er_rdata_valid = return_valid && return_to_encoder;
  assign rr_rdata_valid = return_valid && !return_to_encoder;

  // clock request
  logic side_write;

  assign side_write = ds_ctb_valid || ds_node_valid || ds_cu_valid || ds_tu_valid || ds_tuc_valid
                   || ds_done_valid || rq_nz_valid || rq_qp_valid || rq_done_valid || er_release_valid;

  // a side write also keeps the clock for one more cycle so that the requantizer sees it
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= dw_grant || rr_grant || rw_grant || er_grant || read_valid || side_write;
    end
  end

  // side information
  for (genvar b = 0; b < 2; b++) begin : g_side
    logic ctb_start;
    logic cu_write;
    logic [2:0] cu_shift;

    assign ctb_start = ds_ctb_valid && ds_buf == b[0];
    assign cu_write = ds_cu_valid && ds_buf == b[0];
    assign cu_shift = ds_cu_log2 - 3'd3;

    always_ff @(posedge clk) begin
      if (rst) begin
        buf_free[b] <= 1'b1;
        dec_done[b] <= '0;
        rq_done[b] <= '0;
      end else begin
        if (ctb_start) begin
          buf_free[b] <= 1'b0;
          dec_done[b] <= '0;
          rq_done[b] <= '0;
        end
        if (er_release_valid && er_release_buf == b[0]) begin
          buf_free[b] <= 1'b1;
        end
        if (ds_done_valid && ds_buf == b[0]) begin
          dec_done[b] <= ds_done_cells;
        end
        if (rq_done_valid && rq_done_buf == b[0]) begin
          rq_done[b] <= rq_done_cells;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ctb_start) begin
        side_ctb_addr[b] <= ds_ctb_addr;
        side_program[b] <= ds_program;
        side_sdh[b] <= ds_sdh;
        side_cb_offset[b] <= ds_cb_offset;
        side_cr_offset[b] <= ds_cr_offset;
      end
      if (rq_qp_valid && rq_qp_buf == b[0]) begin
        side_qp_out[b] <= rq_qp_value;
      end
    end

    // tree nodes
    always_ff @(posedge clk) begin
      if (ctb_start) begin
        side_split[b] <= '0;
        side_cu_node[b] <= '0;
      end
      if (ds_node_valid && ds_buf == b[0]) begin
        side_split[b][ds_node_index] <= ds_node_split;
        side_cu_node[b][ds_node_index] <= ds_node_cu;
      end
    end

    // coded group flags
    always_ff @(posedge clk) begin
      if (ctb_start) begin
        side_nz[b] <= '0;
      end
      if (dw_grant && dw_buf == b[0]) begin
        side_nz[b][dw_group] <= 1'b1;
      end
      if (rq_nz_valid && rq_nz_buf == b[0]) begin
        side_nz[b][rq_nz_group] <= rq_nz_value;
      end
    end

    // luma transform units
    always_ff @(posedge clk) begin
      if (ds_tu_valid && ds_buf == b[0]) begin
        side_ts_luma[b][{ds_tu_y4, ds_tu_x4}] <= ds_tu_ts;
        side_scan_luma[b][{ds_tu_y4, ds_tu_x4}] <= ds_tu_scan;
      end
    end

    // 8x8 cells
    for (genvar q = 0; q < 64; q++) begin : g_cell
      logic [2:0] x8;
      logic [2:0] y8;
      logic       covered;
      logic       corner;

      assign x8 = 3'(q % 8);
      assign y8 = 3'(q / 8);
      assign covered = (x8 >> cu_shift) == (ds_cu_x8 >> cu_shift) && (y8 >> cu_shift) == (ds_cu_y8 >> cu_shift);
      assign corner = x8 == ds_cu_x8 && y8 == ds_cu_y8;

      always_ff @(posedge clk) begin
        if (cu_write && covered) begin
          side_qp_in[b][q] <= ds_cu_qp;
          side_intra[b][q] <= ds_cu_intra;
          side_bypass[b][q] <= ds_cu_bypass;
          side_keep[b][q] <= ds_cu_keep && corner;
        end
        if (ds_tuc_valid && ds_buf == b[0] && ds_tuc_x8 == x8 && ds_tuc_y8 == y8) begin
          side_ts_cb[b][q] <= ds_tuc_ts_cb;
          side_ts_cr[b][q] <= ds_tuc_ts_cr;
          side_scan_chroma[b][q] <= ds_tuc_scan;
        end
      end
    end
  end

endmodule
