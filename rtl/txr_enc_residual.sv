module txr_enc_residual
  import txr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  output logic         busy,

  input  logic         block_valid,
  output logic         block_ready,
  input  logic [1:0]   block_cidx,
  input  logic [2:0]   block_log2,
  input  logic [3:0]   block_x4,
  input  logic [3:0]   block_y4,
  input  logic [1:0]   block_scan,
  input  logic         block_ts_coded,
  input  logic         block_ts,
  input  logic         block_hiding,
  input  logic         block_buf,
  output logic         block_done,

  input  logic [383:0] nz,

  output logic         er_valid,
  input  logic         er_ready,
  output logic         er_buf,
  output logic [8:0]   er_group,
  input  logic [255:0] er_rdata,
  input  logic         er_rdata_valid,

  output logic         op_valid,
  input  logic         op_ready,
  output logic         op_bypass,
  output logic [7:0]   op_ctx,
  output logic         op_bin,
  output logic [2:0]   op_count,
  output logic [3:0]   op_bins
);

  // scan tables, entry {y, x}
  localparam logic [63:0] DIAG4 = 64'hfbe7ad369c258140;
  localparam logic [383:0] DIAG8 = 384'hff7fafdbd9eed7c7e6b74ed77a5b33e8f59d92bcb91ce55c8eac7818d51b8a9c053136a1a042d26600ca458089401200;
  localparam logic [59:0] SIG_MAP_4X4 = {4'd8, 4'd7, 4'd7, 4'd8, 4'd8, 4'd6, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd5, 4'd4, 4'd1, 4'd0};

  function automatic logic [3:0] position_in_group(input logic [1:0] scan, input logic [3:0] n);
    logic [3:0] yx;
    case (scan)
      2'd1: yx = n;
      2'd2: yx = {n[1:0], n[3:2]};
      default: yx = DIAG4[4*n +: 4];
    endcase
    return yx;
  endfunction

  function automatic logic [5:0] position_of_group(input logic [2:0] log2, input logic [1:0] scan,
                                                   input logic [5:0] i);
    logic [5:0] yx;
    case (log2)
      3'd3: yx = (scan == 2'd1) ? {2'b00, i[1], 2'b00, i[0]} : {2'b00, i[0], 2'b00, i[1]};
      3'd4: yx = {1'b0, DIAG4[4*i[3:0] + 2 +: 2], 1'b0, DIAG4[4*i[3:0] +: 2]};
      3'd5: yx = DIAG8[6*i +: 6];
      default: yx = '0;
    endcase
    return yx;
  endfunction

  function automatic logic [3:0] last_prefix(input logic [4:0] value);
    logic [3:0] prefix;
    if (value < 5'd4) begin
      prefix = {1'b0, value[2:0]};
    end else if (value < 5'd6) begin
      prefix = 4'd4;
    end else if (value < 5'd8) begin
      prefix = 4'd5;
    end else if (value < 5'd12) begin
      prefix = 4'd6;
    end else if (value < 5'd16) begin
      prefix = 4'd7;
    end else if (value < 5'd24) begin
      prefix = 4'd8;
    end else begin
      prefix = 4'd9;
    end
    return prefix;
  endfunction

  function automatic logic [2:0] last_suffix(input logic [4:0] value);
    logic [2:0] suffix;
    if (value < 5'd8) begin
      suffix = {2'b00, value[0]};
    end else if (value < 5'd16) begin
      suffix = {1'b0, value[1:0]};
    end else begin
      suffix = value[2:0];
    end
    return suffix;
  endfunction

  // block in dispatch
  logic [1:0]  cidx_q;
  logic [2:0]  log2_q;
  logic [3:0]  x4_q;
  logic [3:0]  y4_q;
  logic [1:0]  scan_q;
  logic        ts_coded_q;
  logic        ts_q;
  logic        hiding_q;
  logic        buf_q;

  // Dispatch finds the last coded group and fetches groups in reverse scan. The next block can
  // start here while the emitter still works on the one before.
  localparam logic [1:0] D_IDLE = 2'd0;
  localparam logic [1:0] D_SEARCH = 2'd1;
  localparam logic [1:0] D_FETCH = 2'd2;
  localparam logic [1:0] D_PREPARE = 2'd3;

  logic [1:0]  dispatch_q;
  logic [5:0]  index_q;
  logic [5:0]  last_index_q;
  logic [63:0] coded_map_q;
  logic [5:0]  next_index;
  logic [5:0]  next_pos;
  logic [2:0]  sub_x_q;
  logic [2:0]  sub_y_q;
  logic [8:0]  group_q;
  logic [8:0]  next_group;
  logic        group_nz_q;
  logic [2:0]  ahead_x_q;
  logic [2:0]  ahead_y_q;
  logic [8:0]  ahead_group_q;
  logic [1:0]  first_scan;
  logic [5:0]  first_index;
  logic [5:0]  first_pos;
  logic [8:0]  first_group;
  logic [2:0]  sub_limit;
  logic        right_coded;
  logic        below_coded;
  logic        found;
  logic        group_last;

  assign block_ready = dispatch_q == D_IDLE;
  assign sub_limit = 3'((4'd1 << (log2_q - 3'd2)) - 4'd1);

  function automatic logic [8:0] group_at(input logic [1:0] cidx, input logic [3:0] x4, input logic [3:0] y4,
                                          input logic [5:0] pos);
    case (cidx)
      2'd0: return {1'b0, 4'(y4 + 4'(pos[5:3])), 4'(x4 + 4'(pos[2:0]))};
      2'd1: return {3'b100, 3'(y4[2:0] + pos[5:3]), 3'(x4[2:0] + pos[2:0])};
      default: return {3'b101, 3'(y4[2:0] + pos[5:3]), 3'(x4[2:0] + pos[2:0])};
    endcase
  endfunction

  // A coded flag is read as an AND-OR over decoded rows and columns, so that the late flag bus
  // passes a balanced tree and not a chain of multiplexers.
  function automatic logic coded_at(input logic [8:0] group);
    logic [15:0] columns;
    logic [15:0] rows;
    logic [7:0]  chroma_columns;
    logic [7:0]  chroma_rows;
    logic [15:0] luma_rows_coded;
    logic [7:0]  cb_rows_coded;
    logic [7:0]  cr_rows_coded;
    columns = 16'd1 << group[3:0];
    rows = 16'd1 << group[7:4];
    chroma_columns = 8'd1 << group[2:0];
    chroma_rows = 8'd1 << group[5:3];
    for (int y = 0; y < 16; y++) begin
      luma_rows_coded[y] = rows[y] && (nz[16*y +: 16] & columns) != '0;
    end
    for (int y = 0; y < 8; y++) begin
      cb_rows_coded[y] = chroma_rows[y] && (nz[256 + 8*y +: 8] & chroma_columns) != '0;
      cr_rows_coded[y] = chroma_rows[y] && (nz[320 + 8*y +: 8] & chroma_columns) != '0;
    end
    if (!group[8]) begin
      return luma_rows_coded != '0;
    end else if (!group[6]) begin
      return cb_rows_coded != '0;
    end
    return cr_rows_coded != '0;
  endfunction

  // The last group of the block is found at the request. After that the group one index ahead
  // is kept in registers, so that its coded flag is read with a registered group number.
  always_comb begin
    first_scan = (block_log2 > 3'd3 || (block_log2 == 3'd3 && block_cidx != 2'd0)) ? 2'd0 : block_scan;
    first_index = 6'((7'd1 << (2 * (block_log2 - 3'd2))) - 7'd1);
    first_pos = position_of_group(block_log2, first_scan, first_index);
    first_group = group_at(block_cidx, block_x4, block_y4, first_pos);
    next_index = dispatch_q == D_PREPARE ? index_q - 6'd1 : index_q - 6'd2;
    next_pos = position_of_group(log2_q, scan_q, next_index);
    next_group = group_at(cidx_q, x4_q, y4_q, next_pos);
  end

  always_comb begin
    right_coded = sub_x_q != sub_limit && coded_map_q[{sub_y_q, 3'(sub_x_q + 3'd1)}];
    below_coded = sub_y_q != sub_limit && coded_map_q[{3'(sub_y_q + 3'd1), sub_x_q}];
    found = group_nz_q || index_q == '0;
    group_last = dispatch_q == D_SEARCH || index_q == last_index_q;
  end

  // group slot between the buffer read and the emitter
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_READ = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  logic [1:0]   slot_q;
  logic [255:0] slot_data_q;
  logic [255:0] in_scan_order;
  logic [5:0]   slot_index_q;
  logic         slot_last_q;
  logic [2:0]   slot_x_q;
  logic [2:0]   slot_y_q;
  logic         slot_nz_q;
  logic [1:0]   slot_prev_q;
  logic [1:0]   slot_cidx_q;
  logic [2:0]   slot_log2_q;
  logic [1:0]   slot_scan_q;
  logic         slot_ts_coded_q;
  logic         slot_ts_q;
  logic         slot_hiding_q;
  logic         slot_take;
  logic         slot_free;
  logic         fetch_ready;
  logic         fetch;

  assign slot_free = slot_q == SLOT_EMPTY || (slot_q == SLOT_FULL && slot_take);
  assign fetch_ready = (dispatch_q == D_SEARCH && found) || dispatch_q == D_FETCH;
  assign fetch = fetch_ready && slot_free && (!group_nz_q || er_ready);
  assign er_valid = fetch_ready && slot_free && group_nz_q;
  assign er_buf = buf_q;
  assign er_group = group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_q <= D_IDLE;
      slot_q <= SLOT_EMPTY;
    end else begin
      if (block_valid && block_ready) begin
        dispatch_q <= D_PREPARE;
      end else if (dispatch_q == D_PREPARE) begin
        dispatch_q <= D_SEARCH;
      end else if (fetch) begin
        dispatch_q <= index_q == '0 ? D_IDLE : D_FETCH;
      end

      if (slot_take) begin
        slot_q <= SLOT_EMPTY;
      end
      if (fetch) begin
        slot_q <= group_nz_q ? SLOT_READ : SLOT_FULL;
      end
      if (er_rdata_valid && slot_q == SLOT_READ) begin
        slot_q <= SLOT_FULL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid && block_ready) begin
      cidx_q <= block_cidx;
      log2_q <= block_log2;
      x4_q <= block_x4;
      y4_q <= block_y4;
      scan_q <= (block_log2 > 3'd3 || (block_log2 == 3'd3 && block_cidx != 2'd0)) ? 2'd0 : block_scan;
      ts_coded_q <= block_ts_coded;
      ts_q <= block_ts;
      hiding_q <= block_hiding;
      buf_q <= block_buf;
      index_q <= first_index;
      sub_x_q <= first_pos[2:0];
      sub_y_q <= first_pos[5:3];
      group_q <= first_group;
      coded_map_q <= '0;
    end else if (dispatch_q == D_PREPARE) begin
      group_nz_q <= coded_at(group_q);
      ahead_x_q <= next_pos[2:0];
      ahead_y_q <= next_pos[5:3];
      ahead_group_q <= next_group;
    end else if (fetch) begin
      index_q <= index_q - 6'd1;
      sub_x_q <= ahead_x_q;
      sub_y_q <= ahead_y_q;
      group_q <= ahead_group_q;
      group_nz_q <= coded_at(ahead_group_q);
      ahead_x_q <= next_pos[2:0];
      ahead_y_q <= next_pos[5:3];
      ahead_group_q <= next_group;
      if (dispatch_q == D_SEARCH) begin
        last_index_q <= index_q;
      end
      coded_map_q[{sub_y_q, sub_x_q}] <= group_nz_q;
      slot_index_q <= index_q;
      slot_last_q <= group_last;
      slot_x_q <= sub_x_q;
      slot_y_q <= sub_y_q;
      slot_nz_q <= group_nz_q;
      slot_prev_q <= {below_coded, right_coded};
      slot_cidx_q <= cidx_q;
      slot_log2_q <= log2_q;
      slot_scan_q <= scan_q;
      slot_ts_coded_q <= ts_coded_q;
      slot_ts_q <= ts_q;
      slot_hiding_q <= hiding_q;
      if (!group_nz_q) begin
        slot_data_q <= '0;
      end
    end else if (dispatch_q == D_SEARCH && !found) begin
      index_q <= index_q - 6'd1;
      sub_x_q <= ahead_x_q;
      sub_y_q <= ahead_y_q;
      group_q <= ahead_group_q;
      group_nz_q <= coded_at(ahead_group_q);
      ahead_x_q <= next_pos[2:0];
      ahead_y_q <= next_pos[5:3];
      ahead_group_q <= next_group;
    end
    if (er_rdata_valid && slot_q == SLOT_READ) begin
      slot_data_q <= in_scan_order;
    end
  end

  // the slot holds the group in scan order
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      case (slot_scan_q)
        2'd1: in_scan_order[16*n +: 16] = er_rdata[16*n +: 16];
        2'd2: in_scan_order[16*n +: 16] = er_rdata[16*(4*(n % 4) + n / 4) +: 16];
        default: in_scan_order[16*n +: 16] = er_rdata[16*DIAG4[4*n +: 4] +: 16];
      endcase
    end
  end

  // levels and last position
  logic [15:0]       sig;
  logic [15:0]       sign;
  logic [15:0][15:0] magnitude;
  logic [15:0]       above1;
  logic [15:0]       above2;
  logic [3:0]        last_n;
  logic [3:0]        first_n;
  logic [4:0]        last_x;
  logic [4:0]        last_y;
  logic [4:0]        code_x;
  logic [4:0]        code_y;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [15:0] level;
      level = slot_data_q[16*n +: 16];
      sig[n] = level != '0;
      sign[n] = level[15];
      magnitude[n] = level[15] ? -level : level;
      above1[n] = level[15] ? level < 16'hffff : level > 16'd1;
      above2[n] = level[15] ? level < 16'hfffe : level > 16'd2;
    end

    last_n = '0;
    first_n = '0;
    for (int n = 0; n < 16; n++) begin
      if (sig[n]) begin
        last_n = 4'(n);
      end
    end
    for (int n = 15; n >= 0; n--) begin
      if (sig[n]) begin
        first_n = 4'(n);
      end
    end

    last_x = {slot_x_q, position_in_group(slot_scan_q, last_n)[1:0]};
    last_y = {slot_y_q, position_in_group(slot_scan_q, last_n)[3:2]};
    code_x = slot_scan_q == 2'd2 ? last_y : last_x;
    code_y = slot_scan_q == 2'd2 ? last_x : last_y;
  end

  // The greater1 set, remaining levels and signs are registered one cycle after the group is
  // taken, because the first phase of a group never needs them.
  logic [15:0]       g_sig_q;
  logic [15:0]       g_sign_q;
  logic [15:0]       g_above1_q;
  logic [15:0]       g_above2_q;
  logic [3:0]        g_last_n_q;
  logic [3:0]        g_first_n_q;
  logic              g_hiding_q;
  logic              second_half_q;
  logic [4:0][15:0][3:0] partial;
  logic [15:0][3:0]  above;
  logic [15:0]       greater1_mask;
  logic [3:0]        first_greater1;
  logic              has_greater1;
  logic [15:0]       remaining_mask;
  logic [15:0]       sign_mask;
  logic [15:0]       sign_list;
  logic [4:0]        sign_count;
  logic              hidden;

  // coded levels above each scan position, as a prefix over the sig flags
  for (genvar n = 0; n < 16; n++) begin : g_count
    assign partial[0][n] = n < 15 ? 4'(g_sig_q[(n + 1) % 16]) : 4'd0;
  end

  for (genvar level = 0; level < 4; level++) begin : g_sum
    for (genvar n = 0; n < 16; n++) begin : g_element
      if (n + (1 << level) < 16) begin : g_join
        assign partial[level+1][n] = partial[level][n] + partial[level][n + (1 << level)];
      end else begin : g_pass
        assign partial[level+1][n] = partial[level][n];
      end
    end
  end

  assign above = partial[4];

  always_comb begin
    hidden = g_hiding_q && g_sig_q != '0 && (g_last_n_q - g_first_n_q) > 4'd3;
    sign_mask = g_sig_q;
    if (hidden) begin
      sign_mask[g_first_n_q] = 1'b0;
    end
    sign_count = 5'(above[0]) + 5'(g_sig_q[0]) - 5'(hidden);

    // the hidden sign is the lowest one, so the count above a coded sign is its rank
    sign_list = '0;
    for (int n = 0; n < 16; n++) begin
      if (sign_mask[n]) begin
        sign_list[4'd15 - above[n]] = g_sign_q[n];
      end
    end
  end

  always_comb begin
    first_greater1 = '0;
    for (int n = 0; n < 16; n++) begin
      greater1_mask[n] = g_sig_q[n] && !above[n][3];
      if (g_above1_q[n]) begin
        first_greater1 = 4'(n);
      end
    end
    has_greater1 = g_above1_q != '0 && !above[first_greater1][3];
    for (int n = 0; n < 16; n++) begin
      if (!greater1_mask[n]) begin
        remaining_mask[n] = g_sig_q[n];
      end else if (has_greater1 && first_greater1 == 4'(n)) begin
        remaining_mask[n] = g_above2_q[n];
      end else begin
        remaining_mask[n] = g_above1_q[n];
      end
    end
  end

  // emitter
  localparam logic [3:0] P_IDLE = 4'd0;
  localparam logic [3:0] P_TS = 4'd1;
  localparam logic [3:0] P_LAST_X = 4'd2;
  localparam logic [3:0] P_LAST_Y = 4'd3;
  localparam logic [3:0] P_SUFFIX_X = 4'd4;
  localparam logic [3:0] P_SUFFIX_Y = 4'd5;
  localparam logic [3:0] P_CSBF = 4'd6;
  localparam logic [3:0] P_SIG = 4'd7;
  localparam logic [3:0] P_GT1 = 4'd8;
  localparam logic [3:0] P_GT2 = 4'd9;
  localparam logic [3:0] P_SIGN = 4'd10;
  localparam logic [3:0] P_REM = 4'd11;

  logic [3:0]        phase_q;
  logic [5:0]        g_index_q;
  logic [1:0]        g_cidx_q;
  logic [2:0]        g_log2_q;
  logic [1:0]        g_scan_q;
  logic              g_ts_q;
  logic              g_last_q;
  logic [2:0]        g_x_q;
  logic [2:0]        g_y_q;
  logic              g_nz_q;
  logic [1:0]        g_prev_q;
  logic [15:0][15:0] g_magnitude_q;
  logic [15:0]       g_greater1_q;
  logic              g_greater2_bin_q;
  logic [3:0]        g_first_greater1_q;
  logic              g_has_greater1_q;
  logic [15:0]       g_remaining_q;
  logic [15:0]       g_signs_q;
  logic [4:0]        g_sign_count_q;
  logic [3:0]        prefix_x_q;
  logic [3:0]        prefix_y_q;
  logic [2:0]        suffix_x_q;
  logic [2:0]        suffix_y_q;
  logic [3:0]        step_q;
  logic [1:0]        ctx_set_q;
  logic [1:0]        c1_q;
  logic [4:0]        rem_ones_q;
  logic [3:0]        rem_suffix_bits_q;
  logic [13:0]       rem_suffix_q;
  logic [5:0]        rem_length_q;
  logic [5:0]        rem_pos_q;

  logic [15:0] greater1_left_q;
  logic [15:0] remaining_left_q;
  logic [3:0]  current_greater1;
  logic        third_q;
  logic        next_valid_q;
  logic [14:0] next_value_q;
  logic [15:0] next_magnitude_q;
  logic [2:0]  next_rice_q;
  logic [14:0] next_long_q;
  logic [2:0]  following_rice;
  logic [14:0] lookup_value;
  logic [14:0] long_offset;
  logic        rem_start;
  logic [15:0] lookup_mask;
  logic [3:0]  lookup_n;
  logic [14:0] lookup_base;
  logic [15:0] lookup_magnitude;
  logic [3:0]  rem_msb;
  logic [4:0]  ones_next;
  logic [3:0]  suffix_bits_next;
  logic [13:0] suffix_next;
  logic [3:0]  cmax;
  logic [3:0]  last_offset;
  logic [1:0]  last_shift;
  logic [3:0]  sig_end;
  logic        op_take;
  logic        phase_end;
  logic [3:0]  phase_next;
  logic        group_end;
  logic [3:0]  group_first_phase;

  assign cmax = {g_log2_q, 1'b0} - 4'd1;
  assign op_take = op_valid && op_ready;

  always_comb begin
    if (g_cidx_q == 2'd0) begin
      case (g_log2_q)
        3'd3: last_offset = 4'd3;
        3'd4: last_offset = 4'd6;
        3'd5: last_offset = 4'd10;
        default: last_offset = 4'd0;
      endcase
      last_shift = g_log2_q == 3'd2 ? 2'd0 : 2'd1;
    end else begin
      last_offset = 4'd15;
      last_shift = 2'(g_log2_q - 3'd2);
    end
    sig_end = (g_index_q != '0 && !g_last_q && g_sig_q[15:1] == '0) ? 4'd1 : 4'd0;
  end

  // first phase of the group in the slot
  always_comb begin
    if (slot_last_q) begin
      group_first_phase = slot_ts_coded_q ? P_TS : P_LAST_X;
    end else if (slot_index_q != '0) begin
      group_first_phase = P_CSBF;
    end else begin
      group_first_phase = P_SIG;
    end
  end

  // phase sequencing
  logic [3:0] after_header;
  logic [3:0] after_sig;
  logic [3:0] after_sign;

  always_comb begin
    after_sign = g_remaining_q != '0 ? P_REM : P_IDLE;
    after_sig = g_sig_q != '0 ? P_GT1 : P_IDLE;
    after_header = g_last_n_q != '0 ? P_SIG : P_GT1;

    phase_end = 1'b0;
    phase_next = phase_q;
    case (phase_q)
      P_TS: begin
        phase_end = 1'b1;
        phase_next = P_LAST_X;
      end
      P_LAST_X: begin
        phase_end = step_q == prefix_x_q || step_q == cmax - 4'd1;
        phase_next = P_LAST_Y;
      end
      P_LAST_Y: begin
        phase_end = step_q == prefix_y_q || step_q == cmax - 4'd1;
        phase_next = prefix_x_q > 4'd3 ? P_SUFFIX_X : (prefix_y_q > 4'd3 ? P_SUFFIX_Y : after_header);
      end
      P_SUFFIX_X: begin
        phase_end = 1'b1;
        phase_next = prefix_y_q > 4'd3 ? P_SUFFIX_Y : after_header;
      end
      P_SUFFIX_Y: begin
        phase_end = 1'b1;
        phase_next = after_header;
      end
      P_CSBF: begin
        phase_end = 1'b1;
        phase_next = g_nz_q ? P_SIG : P_IDLE;
      end
      P_SIG: begin
        phase_end = step_q == sig_end;
        phase_next = after_sig;
      end
      P_GT1: begin
        phase_end = (greater1_left_q & ~(16'd1 << current_greater1)) == '0;
        phase_next = g_has_greater1_q ? P_GT2 : P_SIGN;
      end
      P_GT2: begin
        phase_end = 1'b1;
        phase_next = P_SIGN;
      end
      P_SIGN: begin
        phase_end = g_sign_count_q <= 5'd4;
        phase_next = after_sign;
      end
      P_REM: begin
        phase_end = rem_pos_q + 6'd4 >= rem_length_q && !next_valid_q;
        phase_next = P_IDLE;
      end
      default: begin
        phase_end = 1'b0;
        phase_next = P_IDLE;
      end
    endcase
    group_end = op_take && phase_end && phase_next == P_IDLE;
  end

  assign slot_take = slot_q == SLOT_FULL && (phase_q == P_IDLE || group_end);
  assign block_done = group_end && g_index_q == '0;

  // next coefficient of the greater1 pass
  always_comb begin
    current_greater1 = '0;
    for (int n = 0; n < 16; n++) begin
      if (greater1_left_q[n]) begin
        current_greater1 = 4'(n);
      end
    end
  end

  // The next remaining coefficient is looked up one coefficient ahead, so that a coefficient
  // change only binarizes registered values.

  always_comb begin
    lookup_mask = third_q ? g_remaining_q : remaining_left_q;
    lookup_n = '0;
    for (int n = 0; n < 16; n++) begin
      if (lookup_mask[n]) begin
        lookup_n = 4'(n);
      end
    end
    if (!g_greater1_q[lookup_n]) begin
      lookup_base = 15'd1;
    end else if (g_has_greater1_q && g_first_greater1_q == lookup_n) begin
      lookup_base = 15'd3;
    end else begin
      lookup_base = 15'd2;
    end
    lookup_magnitude = g_magnitude_q[lookup_n];

    // rice parameter after the starting coefficient
    following_rice = next_rice_q;
    if (next_magnitude_q > (16'd3 << next_rice_q) && next_rice_q != 3'd4) begin
      following_rice = next_rice_q + 3'd1;
    end

    lookup_value = 15'(lookup_magnitude - 16'(lookup_base));
    long_offset = lookup_base + (15'd2 << (third_q ? 3'd0 : following_rice));

    rem_msb = '0;
    for (int b = 0; b < 15; b++) begin
      if (next_long_q[b]) begin
        rem_msb = 4'(b);
      end
    end
    if ((next_value_q >> next_rice_q) < 15'd4) begin
      ones_next = 5'(next_value_q >> next_rice_q);
      suffix_bits_next = 4'(next_rice_q);
      suffix_next = 14'(next_value_q & ~(15'h7fff << next_rice_q));
    end else begin
      ones_next = 5'(rem_msb) - 5'(next_rice_q) + 5'd3;
      suffix_bits_next = rem_msb;
      suffix_next = 14'(next_long_q & ~(15'h7fff << rem_msb));
    end
  end

  assign rem_start = op_take && ((phase_end && phase_next == P_REM)
                  || (phase_q == P_REM && rem_pos_q + 6'd4 >= rem_length_q && !phase_end));

  // bypass chunk of the current remaining value
  logic [3:0] rem_chunk;
  logic [2:0] rem_chunk_count;

  always_comb begin
    rem_chunk = '0;
    for (int j = 0; j < 4; j++) begin
      logic [5:0] q;
      logic [3:0] bit_index;
      q = rem_pos_q + 6'(j);
      bit_index = 4'(6'(rem_ones_q) + 6'(rem_suffix_bits_q) - q);
      if (q < 6'(rem_ones_q)) begin
        rem_chunk[3-j] = 1'b1;
      end else if (q == 6'(rem_ones_q)) begin
        rem_chunk[3-j] = 1'b0;
      end else begin
        rem_chunk[3-j] = rem_suffix_q[bit_index];
      end
    end
    if (rem_length_q - rem_pos_q >= 6'd4) begin
      rem_chunk_count = 3'd4;
    end else begin
      rem_chunk_count = 3'(rem_length_q - rem_pos_q);
    end
  end

  // output op
  always_comb begin
    op_valid = phase_q != P_IDLE;
    op_bypass = 1'b0;
    op_ctx = '0;
    op_bin = 1'b0;
    op_count = '0;
    op_bins = '0;
    case (phase_q)
      P_TS: begin
        op_ctx = 8'(CTX_TS_FLAG) + 8'(g_cidx_q != 2'd0);
        op_bin = g_ts_q;
      end
      P_LAST_X: begin
        op_ctx = 8'(CTX_LAST_X) + 8'(last_offset) + 8'(step_q >> last_shift);
        op_bin = step_q < prefix_x_q;
      end
      P_LAST_Y: begin
        op_ctx = 8'(CTX_LAST_Y) + 8'(last_offset) + 8'(step_q >> last_shift);
        op_bin = step_q < prefix_y_q;
      end
      P_SUFFIX_X: begin
        op_bypass = 1'b1;
        op_count = 3'((prefix_x_q >> 1) - 4'd1);
        op_bins = {1'b0, suffix_x_q};
      end
      P_SUFFIX_Y: begin
        op_bypass = 1'b1;
        op_count = 3'((prefix_y_q >> 1) - 4'd1);
        op_bins = {1'b0, suffix_y_q};
      end
      P_CSBF: begin
        op_ctx = 8'(CTX_CSBF) + (g_cidx_q != 2'd0 ? 8'd2 : 8'd0) + 8'(g_prev_q != 2'd0);
        op_bin = g_nz_q;
      end
      P_SIG: begin
        op_ctx = sig_context(step_q);
        op_bin = g_sig_q[step_q];
      end
      P_GT1: begin
        op_ctx = 8'(CTX_GT1) + (g_cidx_q != 2'd0 ? 8'd16 : 8'd0) + {4'd0, ctx_set_q, c1_q};
        op_bin = g_above1_q[current_greater1];
      end
      P_GT2: begin
        op_ctx = 8'(CTX_GT2) + (g_cidx_q != 2'd0 ? 8'd4 : 8'd0) + 8'(ctx_set_q);
        op_bin = g_greater2_bin_q;
      end
      P_SIGN: begin
        op_bypass = 1'b1;
        op_count = g_sign_count_q >= 5'd4 ? 3'd4 : 3'(g_sign_count_q);
        op_bins = g_sign_count_q >= 5'd4 ? g_signs_q[15:12] : 4'(g_signs_q[15:12] >> (3'd4 - 3'(g_sign_count_q)));
      end
      P_REM: begin
        op_bypass = 1'b1;
        op_count = rem_chunk_count;
        op_bins = rem_chunk >> (3'd4 - rem_chunk_count);
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  function automatic logic [7:0] sig_context(input logic [3:0] n);
    logic [3:0] yx;
    logic [1:0] xp;
    logic [1:0] yp;
    logic [4:0] value;
    yx = position_in_group(g_scan_q, n);
    xp = yx[1:0];
    yp = yx[3:2];
    if (g_log2_q == 3'd2) begin
      value = {1'b0, SIG_MAP_4X4[4*yx +: 4]};
    end else if (g_x_q == '0 && g_y_q == '0 && n == '0) begin
      value = '0;
    end else begin
      case (g_prev_q)
        2'd0: value = (xp == '0 && yp == '0) ? 5'd2 : ((3'(xp) + 3'(yp)) < 3'd3 ? 5'd1 : 5'd0);
        2'd1: value = (yp == '0) ? 5'd2 : (yp == 2'd1 ? 5'd1 : 5'd0);
        2'd2: value = (xp == '0) ? 5'd2 : (xp == 2'd1 ? 5'd1 : 5'd0);
        default: value = 5'd2;
      endcase
      if (g_cidx_q == 2'd0) begin
        if (g_x_q != '0 || g_y_q != '0) begin
          value = value + 5'd3;
        end
        if (g_log2_q == 3'd3) begin
          value = value + (g_scan_q == 2'd0 ? 5'd9 : 5'd15);
        end else begin
          value = value + 5'd21;
        end
      end else begin
        value = value + (g_log2_q == 3'd3 ? 5'd9 : 5'd12);
      end
    end
    return 8'(CTX_SIG) + (g_cidx_q != 2'd0 ? 8'd27 : 8'd0) + 8'(value);
  endfunction

  // emitter state
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= P_IDLE;
    end else if (slot_take) begin
      phase_q <= group_first_phase;
    end else if (op_take && phase_end) begin
      phase_q <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      if (slot_last_q) begin
        c1_q <= 2'd1;
      end
      g_index_q <= slot_index_q;
      g_last_q <= slot_last_q;
      g_cidx_q <= slot_cidx_q;
      g_log2_q <= slot_log2_q;
      g_scan_q <= slot_scan_q;
      g_ts_q <= slot_ts_q;
      g_x_q <= slot_x_q;
      g_y_q <= slot_y_q;
      g_nz_q <= slot_nz_q;
      g_prev_q <= slot_prev_q;
      g_sig_q <= sig;
      g_sign_q <= sign;
      g_magnitude_q <= magnitude;
      g_above1_q <= above1;
      g_above2_q <= above2;
      g_last_n_q <= last_n;
      g_first_n_q <= first_n;
      g_hiding_q <= slot_hiding_q;
      prefix_x_q <= last_prefix(code_x);
      prefix_y_q <= last_prefix(code_y);
      suffix_x_q <= last_suffix(code_x);
      suffix_y_q <= last_suffix(code_y);
      step_q <= '0;
      if (group_first_phase == P_SIG) begin
        step_q <= 4'd15;
      end
    end else if (op_take) begin
      if (phase_end) begin
        step_q <= '0;
        case (phase_next)
          P_SIG: step_q <= (phase_q == P_CSBF) ? 4'd15 : g_last_n_q - 4'd1;
          P_GT1: begin
            greater1_left_q <= g_greater1_q;
            ctx_set_q <= ((g_index_q == '0 || g_cidx_q != 2'd0) ? 2'd0 : 2'd2) + 2'(c1_q == 2'd0);
            c1_q <= 2'd1;
          end
          default: step_q <= '0;
        endcase
      end else begin
        case (phase_q)
          P_SIG: step_q <= step_q - 4'd1;
          default: step_q <= step_q + 4'd1;
        endcase
      end

      // greater1 context state
      if (phase_q == P_GT1) begin
        greater1_left_q[current_greater1] <= 1'b0;
        if (g_above1_q[current_greater1]) begin
          c1_q <= 2'd0;
        end else if (c1_q != 2'd0 && c1_q != 2'd3) begin
          c1_q <= c1_q + 2'd1;
        end
      end

      if (phase_q == P_SIGN) begin
        g_signs_q <= g_signs_q << 4;
        g_sign_count_q <= g_sign_count_q - 5'(op_count);
      end

      if (phase_q == P_REM) begin
        rem_pos_q <= rem_pos_q + 6'd4;
      end
      if (rem_start) begin
        rem_ones_q <= ones_next;
        rem_suffix_bits_q <= suffix_bits_next;
        rem_suffix_q <= suffix_next;
        rem_length_q <= 6'(ones_next) + 6'd1 + 6'(suffix_bits_next);
        rem_pos_q <= '0;
      end
    end

    // next remaining coefficient
    if (third_q || rem_start) begin
      next_valid_q <= lookup_mask != '0;
      next_value_q <= lookup_value;
      next_magnitude_q <= lookup_magnitude;
      remaining_left_q <= lookup_mask & ~(16'd1 << lookup_n);
      next_rice_q <= third_q ? 3'd0 : following_rice;
      next_long_q <= 15'(lookup_magnitude - 16'(long_offset));
    end

    if (second_half_q) begin
      g_greater1_q <= greater1_mask;
      g_first_greater1_q <= first_greater1;
      g_has_greater1_q <= has_greater1;
      g_greater2_bin_q <= g_above2_q[first_greater1];
      g_remaining_q <= remaining_mask;
      g_signs_q <= sign_list;
      g_sign_count_q <= sign_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half_q <= 1'b0;
      third_q <= 1'b0;
    end else begin
      second_half_q <= slot_take;
      third_q <= second_half_q;
    end
  end

  assign busy = dispatch_q != D_IDLE || slot_q != SLOT_EMPTY || phase_q != P_IDLE;

endmodule
