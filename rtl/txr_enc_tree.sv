module txr_enc_tree
  import txr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  output logic                 busy,

  input  logic                 start_valid,
  output logic                 start_ready,
  input  logic                 root_coded,
  input  logic [2:0]           cu_x8,
  input  logic [2:0]           cu_y8,
  input  logic [1:0]           cu_size,
  input  logic                 cu_intra,
  input  logic [2:0]           cu_part,
  input  logic                 cu_bypass,
  output logic                 done,

  input  logic [2:0]           min_tb_log2,
  input  logic [2:0]           max_tb_log2,
  input  logic [2:0]           depth_inter,
  input  logic [2:0]           depth_intra,
  input  logic                 qp_delta_enabled,
  input  logic                 ts_enabled,
  input  logic                 sdh_enabled,

  input  logic                 qg_coded,
  input  logic [6:0]           qp_delta,
  output logic                 qp_delta_sent,

  input  logic [84:0]          split,
  input  logic [255:0]         ts_luma,
  input  logic [255:0][1:0]    scan_luma,
  input  logic [63:0]          ts_cb,
  input  logic [63:0]          ts_cr,
  input  logic [63:0][1:0]     scan_chroma,
  input  logic [383:0]         nz,

  output logic                 block_valid,
  input  logic                 block_ready,
  output logic [1:0]           block_cidx,
  output logic [2:0]           block_log2,
  output logic [3:0]           block_x4,
  output logic [3:0]           block_y4,
  output logic [1:0]           block_scan,
  output logic                 block_ts_coded,
  output logic                 block_ts,
  output logic                 block_hiding,
  input  logic                 block_done,

  output logic                 res_turn,
  output logic                 op_valid,
  input  logic                 op_ready,
  output logic                 op_bypass,
  output logic [7:0]           op_ctx,
  output logic                 op_bin,
  output logic [2:0]           op_count,
  output logic [3:0]           op_bins
);

  // Rows and columns of 4x4 luma groups (16 a side) or 8x8 cells (8 a side) that a node at this
  // level covers. A 4x4 luma node covers one group, and from level 3 on a chroma region is the
  // one cell of the 8x8 parent.
  function automatic logic [15:0] luma_span(input logic [2:0] level, input logic [3:0] position);
    logic [2:0] shift;
    shift = level >= 3'd4 ? 3'd0 : 3'd4 - level;
    for (int g = 0; g < 16; g++) begin
      luma_span[g] = (4'(g) >> shift) == (position >> shift);
    end
  endfunction

  function automatic logic [7:0] chroma_span(input logic [2:0] level, input logic [2:0] position);
    logic [2:0] shift;
    shift = level >= 3'd3 ? 3'd0 : 3'd3 - level;
    for (int g = 0; g < 8; g++) begin
      chroma_span[g] = (3'(g) >> shift) == (position >> shift);
    end
  endfunction

  function automatic logic luma_coded(input logic [15:0] columns, input logic [15:0] rows);
    logic [15:0] row_coded;
    for (int y = 0; y < 16; y++) begin
      row_coded[y] = rows[y] && (nz[16*y +: 16] & columns) != '0;
    end
    return row_coded != '0;
  endfunction

  function automatic logic chroma_coded(input logic [7:0] columns, input logic [7:0] rows, input logic [63:0] plane);
    logic [7:0] row_coded;
    for (int y = 0; y < 8; y++) begin
      row_coded[y] = rows[y] && (plane[8*y +: 8] & columns) != '0;
    end
    return row_coded != '0;
  endfunction

  // node steps in syntax order
  localparam int S_ROOT = 0;
  localparam int S_SPLIT = 1;
  localparam int S_CB = 2;
  localparam int S_CR = 3;
  localparam int S_LUMA = 4;
  localparam int S_QP = 5;
  localparam int S_RES_Y = 6;
  localparam int S_RES_CB = 7;
  localparam int S_RES_CR = 8;

  logic       active_q;
  logic       ending_q;
  logic [8:0] pending_q;
  logic [2:0] level_q;
  logic [2:0] cu_level_q;
  logic [3:0] x4_q;
  logic [3:0] y4_q;
  logic       root_q;
  logic       intra_q;
  logic       bypass_q;
  logic       intra_split_q;
  logic [2:0] max_depth_q;
  logic       qp_sent_q;
  logic [1:0] qp_phase_q;
  logic [2:0] qp_count_q;
  logic [1:0] qp_chunk_q;
  logic [3:0] qp_pos;

  logic [2:0] depth;
  logic [2:0] log2_size;
  logic [1:0] child;
  logic       node_split;
  logic       split_coded;
  logic       cb_node;
  logic       cr_node;
  logic       cb_parent;
  logic       cr_parent;
  logic       luma_node;
  logic       cu_any;
  logic       chroma_tu;
  logic       luma_flag_coded;
  logic       qp_needed;

  assign depth = level_q - cu_level_q;
  assign log2_size = 3'd6 - level_q;
  assign child = {y4_q[0], x4_q[0]};

  // Node flags are read from the side buses a cycle ahead, for the start node, the first child
  // or the next node in z-order, so that the step logic sees only registered flags. The node's
  // region is decoded from registered position bits and gates the flag bits directly, so that
  // the late side buses pass only an AND-OR tree on their way to the flags.
  function automatic logic [5:0] node_flags(input logic [2:0] level, input logic [3:0] x4, input logic [3:0] y4);
    logic [15:0] columns;
    logic [15:0] rows;
    logic [7:0]  chroma_columns;
    logic [7:0]  chroma_rows;
    logic [7:0]  parent_columns;
    logic [7:0]  parent_rows;
    logic        split_flag;
    logic [2:0]  up;
    columns = luma_span(level, x4);
    rows = luma_span(level, y4);
    chroma_columns = chroma_span(level, x4[3:1]);
    chroma_rows = chroma_span(level, y4[3:1]);
    up = level - 3'd1;
    parent_columns = chroma_span(up, x4[3:1]);
    parent_rows = chroma_span(up, y4[3:1]);
    split_flag = 1'b0;
    for (int l = 0; l < 4; l++) begin
      for (int y = 0; y < (1 << l); y++) begin
        for (int x = 0; x < (1 << l); x++) begin
          if (level == 3'(l) && rows[y << (4 - l)] && columns[x << (4 - l)]
              && split[((1 << (2 * l)) - 1) / 3 + (y << l) + x]) begin
            split_flag = 1'b1;
          end
        end
      end
    end
    return {split_flag,
            luma_coded(columns, rows),
            chroma_coded(chroma_columns, chroma_rows, nz[319:256]),
            chroma_coded(chroma_columns, chroma_rows, nz[383:320]),
            chroma_coded(parent_columns, parent_rows, nz[319:256]),
            chroma_coded(parent_columns, parent_rows, nz[383:320])};
  endfunction

  logic [5:0] flags_q;

  always_comb begin
    node_split = flags_q[5];
    luma_node = flags_q[4];
    cb_node = flags_q[3];
    cr_node = flags_q[2];
    cb_parent = flags_q[1];
    cr_parent = flags_q[0];
    split_coded = level_q <= 3'd3 && log2_size <= max_tb_log2 && log2_size > min_tb_log2
               && depth < max_depth_q && !(intra_split_q && depth == '0);
    cu_any = luma_node | cb_node | cr_node;
    chroma_tu = cb_node | cr_node;
    luma_flag_coded = intra_q || depth != '0 || cb_node || cr_node;
    qp_needed = (luma_node || chroma_tu) && qp_delta_enabled && !qg_coded && !qp_sent_q;
  end

  // cu_qp_delta bins
  logic [4:0]  qp_abs;
  logic [4:0]  qp_suffix_value;
  logic [2:0]  qp_suffix_msb;
  logic [4:0]  qp_abs_q;
  logic        qp_negative_q;
  logic [3:0]  qp_suffix_length_q;
  logic [8:0]  qp_suffix_bins_q;
  logic [3:0]  qp_chunk;
  logic [2:0]  qp_chunk_count;

  always_comb begin
    qp_abs = qp_delta[6] ? 5'(-qp_delta) : qp_delta[4:0];
    qp_suffix_value = qp_abs - 5'd4;
    qp_suffix_msb = '0;
    for (int b = 0; b < 5; b++) begin
      if (qp_suffix_value[b]) begin
        qp_suffix_msb = 3'(b);
      end
    end
  end

  // The delta settles at the CU token, at least two cycles before the first cu_qp_delta bin, so
  // its binarization is registered here.
  always_ff @(posedge clk) begin
    qp_abs_q <= qp_abs;
    qp_negative_q <= qp_delta[6];
    qp_suffix_length_q <= {qp_suffix_msb, 1'b1};
    qp_suffix_bins_q <= 9'(((10'd1 << qp_suffix_msb) - 10'd1) << (qp_suffix_msb + 3'd1))
                      | {4'd0, qp_suffix_value & ~(5'h1f << qp_suffix_msb)};
  end

  // suffix bins go out four at a time
  assign qp_pos = {qp_chunk_q, 2'b00};

  always_comb begin
    qp_chunk = 4'(qp_suffix_bins_q >> (qp_suffix_length_q - qp_pos - 4'd4));
    if (qp_suffix_length_q - qp_pos >= 4'd4) begin
      qp_chunk_count = 3'd4;
    end else begin
      qp_chunk_count = 3'(qp_suffix_length_q - qp_pos);
      qp_chunk = 4'(qp_suffix_bins_q & ~(9'h1ff << qp_chunk_count));
    end
  end

  // steps that apply to the current node
  logic [8:0] applies;
  logic [8:0] open_steps;
  logic [3:0] current;
  logic       qp_last_op;
  logic [3:0][17:0] queue_q;
  logic [1:0]       queue_head_q;
  logic [1:0]       queue_tail_q;
  logic [2:0]       queue_count_q;
  logic             queue_empty;
  logic             push;
  logic             pop;
  logic [17:0]      push_entry;
  logic [17:0]      head;
  logic       take;
  logic       queue_room;
  logic       w_op_valid;
  logic       w_op_bypass;
  logic [7:0] w_op_ctx;
  logic       w_op_bin;
  logic [2:0] w_op_count;
  logic [3:0] w_op_bins;
  logic       node_end;
  logic       step_done;

  always_comb begin
    applies = '0;
    applies[S_ROOT] = root_q;
    applies[S_SPLIT] = split_coded;
    applies[S_CB] = level_q <= 3'd3 && (depth == '0 || cb_parent);
    applies[S_CR] = level_q <= 3'd3 && (depth == '0 || cr_parent);
    applies[S_LUMA] = !node_split && luma_flag_coded;
    applies[S_QP] = !node_split && qp_needed;
    applies[S_RES_Y] = !node_split && luma_node;
    applies[S_RES_CB] = !node_split && cb_node && (level_q <= 3'd3 || child == 2'd3);
    applies[S_RES_CR] = !node_split && cr_node && (level_q <= 3'd3 || child == 2'd3);
    open_steps = applies & pending_q;
    current = '0;
    for (int k = 8; k >= 0; k--) begin
      if (open_steps[k]) begin
        current = 4'(k);
      end
    end
  end


  // op of the current step
  always_comb begin
    w_op_valid = active_q && !ending_q && open_steps != '0 && current <= 4'(S_QP);
    w_op_bypass = 1'b0;
    w_op_ctx = '0;
    w_op_bin = 1'b0;
    w_op_count = '0;
    w_op_bins = '0;
    case (current)
      4'(S_ROOT): begin
        w_op_ctx = 8'(CTX_RQT_ROOT_CBF);
        w_op_bin = cu_any;
      end
      4'(S_SPLIT): begin
        w_op_ctx = 8'(CTX_SPLIT_TF) + 8'(3'd5 - log2_size);
        w_op_bin = node_split;
      end
      4'(S_CB): begin
        w_op_ctx = 8'(CTX_CBF_CHROMA) + 8'(depth);
        w_op_bin = cb_node;
      end
      4'(S_CR): begin
        w_op_ctx = 8'(CTX_CBF_CHROMA) + 8'(depth);
        w_op_bin = cr_node;
      end
      4'(S_LUMA): begin
        w_op_ctx = 8'(CTX_CBF_LUMA) + 8'(depth == '0);
        w_op_bin = luma_node;
      end
      default: begin
        case (qp_phase_q)
          2'd0: begin
            w_op_ctx = 8'(CTX_QP_DELTA) + 8'(qp_count_q != '0);
            w_op_bin = 5'(qp_count_q) < qp_abs_q;
          end
          2'd1: begin
            w_op_bypass = 1'b1;
            w_op_count = qp_chunk_count;
            w_op_bins = qp_chunk;
          end
          default: begin
            w_op_bypass = 1'b1;
            w_op_count = 3'd1;
            w_op_bins = {3'b000, qp_negative_q};
          end
        endcase
      end
    endcase
  end

  // residual block requests
  always_comb begin
    block_valid = active_q && !ending_q && queue_room && open_steps != '0 && current >= 4'(S_RES_Y);
    block_cidx = 2'd0;
    block_log2 = log2_size;
    block_x4 = x4_q;
    block_y4 = y4_q;
    block_scan = scan_luma_q;
    block_ts = ts_luma_q;
    block_ts_coded = ts_enabled && !bypass_q && log2_size == 3'd2;
    block_hiding = sdh_enabled && !bypass_q;
    if (current == 4'(S_RES_CB) || current == 4'(S_RES_CR)) begin
      block_cidx = current == 4'(S_RES_CB) ? 2'd1 : 2'd2;
      block_log2 = level_q <= 3'd3 ? log2_size - 3'd1 : 3'd2;
      block_ts = current == 4'(S_RES_CB) ? ts_cb_q : ts_cr_q;
      block_x4 = {1'b0, x4_q[3:1]};
      block_y4 = {1'b0, y4_q[3:1]};
      block_scan = scan_chroma_q;
      block_ts_coded = ts_enabled && !bypass_q && block_log2 == 3'd2;
    end
  end

  // end of a step
  assign qp_last_op = qp_phase_q == 2'd2 || (qp_phase_q == 2'd0 && qp_abs_q == '0);
  assign take = w_op_valid && queue_room;

  always_comb begin
    if (current <= 4'(S_QP)) begin
      step_done = take && (current != 4'(S_QP) || qp_last_op);
    end else begin
      step_done = block_valid && block_ready;
    end
    node_end = active_q && !ending_q
            && (open_steps == '0 || (step_done && (open_steps & ~(9'd1 << current)) == '0));
  end

  // next node in z-order after this one
  logic [8:0] z_next;
  logic [2:0] trailing;
  logic       leave;

  always_comb begin
    z_next = 9'({y4_q[3], x4_q[3], y4_q[2], x4_q[2], y4_q[1], x4_q[1], y4_q[0], x4_q[0]})
           + (9'd1 << {3'd4 - level_q, 1'b0});
    trailing = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if (z_next[2*k +: 2] != '0) begin
        trailing = 3'(k);
      end
    end
    leave = trailing >= 3'd4 - cu_level_q;
  end

  logic [2:0] load_level;
  logic [3:0] load_x4;
  logic [3:0] load_y4;

  always_comb begin
    if (!active_q) begin
      load_level = 3'd3 - 3'(cu_size);
      load_x4 = {cu_x8, 1'b0};
      load_y4 = {cu_y8, 1'b0};
    end else if (node_split) begin
      load_level = level_q + 3'd1;
      load_x4 = x4_q;
      load_y4 = y4_q;
    end else begin
      load_level = 3'd4 - trailing;
      load_x4 = {z_next[6], z_next[4], z_next[2], z_next[0]};
      load_y4 = {z_next[7], z_next[5], z_next[3], z_next[1]};
    end
  end

  // The node's transform skip and scan fields are taken with its flags, through the same kind of
  // AND-OR tree. They are read once per node, which relies on the buffer's side information
  // staying unchanged while its coding unit is encoded.
  function automatic logic luma_field(input logic [255:0] field, input logic [3:0] x4, input logic [3:0] y4);
    logic [15:0] columns;
    logic [15:0] rows;
    logic [15:0] row_set;
    columns = 16'd1 << x4;
    rows = 16'd1 << y4;
    for (int y = 0; y < 16; y++) begin
      row_set[y] = rows[y] && (field[16*y +: 16] & columns) != '0;
    end
    return row_set != '0;
  endfunction

  function automatic logic cell_field(input logic [63:0] field, input logic [2:0] x8, input logic [2:0] y8);
    logic [7:0] columns;
    logic [7:0] rows;
    logic [7:0] row_set;
    columns = 8'd1 << x8;
    rows = 8'd1 << y8;
    for (int y = 0; y < 8; y++) begin
      row_set[y] = rows[y] && (field[8*y +: 8] & columns) != '0;
    end
    return row_set != '0;
  endfunction

  logic [255:0] scan_luma_low;
  logic [255:0] scan_luma_high;
  logic [63:0]  scan_chroma_low;
  logic [63:0]  scan_chroma_high;

  always_comb begin
    for (int p = 0; p < 256; p++) begin
      scan_luma_low[p] = scan_luma[p][0];
      scan_luma_high[p] = scan_luma[p][1];
    end
    for (int q = 0; q < 64; q++) begin
      scan_chroma_low[q] = scan_chroma[q][0];
      scan_chroma_high[q] = scan_chroma[q][1];
    end
  end

  logic [1:0] scan_luma_q;
  logic       ts_luma_q;
  logic [1:0] scan_chroma_q;
  logic       ts_cb_q;
  logic       ts_cr_q;

  always_ff @(posedge clk) begin
    if (!active_q || node_end) begin
      flags_q <= node_flags(load_level, load_x4, load_y4);
      scan_luma_q <= {luma_field(scan_luma_high, load_x4, load_y4), luma_field(scan_luma_low, load_x4, load_y4)};
      ts_luma_q <= luma_field(ts_luma, load_x4, load_y4);
      scan_chroma_q <= {cell_field(scan_chroma_high, load_x4[3:1], load_y4[3:1]),
                        cell_field(scan_chroma_low, load_x4[3:1], load_y4[3:1])};
      ts_cb_q <= cell_field(ts_cb, load_x4[3:1], load_y4[3:1]);
      ts_cr_q <= cell_field(ts_cr, load_x4[3:1], load_y4[3:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      ending_q <= 1'b0;
      done <= 1'b0;
      qp_delta_sent <= 1'b0;
    end else begin
      done <= 1'b0;
      qp_delta_sent <= 1'b0;
      if (!active_q) begin
        if (start_valid) begin
          active_q <= 1'b1;
          ending_q <= 1'b0;
          pending_q <= '1;
          level_q <= 3'd3 - 3'(cu_size);
          x4_q <= {cu_x8, 1'b0};
          y4_q <= {cu_y8, 1'b0};
        end
      end else if (ending_q) begin
        if (queue_empty) begin
          active_q <= 1'b0;
          done <= 1'b1;
        end
      end else begin
        if (step_done) begin
          pending_q <= pending_q & ~(9'd1 << current);
          if (current == 4'(S_QP)) begin
            qp_delta_sent <= 1'b1;
          end
        end
        if (take && current == 4'(S_ROOT) && !cu_any) begin
          ending_q <= 1'b1;
        end else if (node_end) begin
          pending_q <= {8'hff, 1'b0};
          if (node_split) begin
            level_q <= level_q + 3'd1;
          end else if (leave) begin
            ending_q <= 1'b1;
          end else begin
            level_q <= 3'd4 - trailing;
            x4_q <= {z_next[6], z_next[4], z_next[2], z_next[0]};
            y4_q <= {z_next[7], z_next[5], z_next[3], z_next[1]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!active_q) begin
      qp_sent_q <= 1'b0;
    end else if (take && current == 4'(S_QP) && qp_last_op) begin
      qp_sent_q <= 1'b1;
    end
  end

  // Ops queue in syntax order. A marker entry stands for a residual block, whose ops the
  // residual unit sends when the marker reaches the head.

  assign queue_empty = queue_count_q == '0;
  assign queue_room = queue_count_q != 3'd4;
  assign push = take || (block_valid && block_ready);
  assign push_entry = take ? {1'b0, w_op_bypass, w_op_ctx, w_op_bin, w_op_count, w_op_bins} : {1'b1, 17'd0};
  assign head = queue_q[queue_head_q];
  assign res_turn = !queue_empty && head[17];
  assign op_valid = !queue_empty && !head[17];
  assign op_bypass = head[16];
  assign op_ctx = head[15:8];
  assign op_bin = head[7];
  assign op_count = head[6:4];
  assign op_bins = head[3:0];
  assign pop = (op_valid && op_ready) || (res_turn && block_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      if (push && !pop) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (pop && !push) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[queue_tail_q] <= push_entry;
    end
  end

  // cu_qp_delta bin counters
  always_ff @(posedge clk) begin
    if (!active_q) begin
      qp_phase_q <= 2'd0;
      qp_count_q <= '0;
      qp_chunk_q <= '0;
    end else if (take && current == 4'(S_QP)) begin
      case (qp_phase_q)
        2'd0: begin
          qp_count_q <= qp_count_q + 3'd1;
          if (qp_abs_q == '0) begin
            qp_count_q <= '0;
          end else if (5'(qp_count_q) >= qp_abs_q || qp_count_q == 3'd4) begin
            qp_phase_q <= qp_abs_q >= 5'd5 ? 2'd1 : 2'd2;
          end
        end
        2'd1: begin
          qp_chunk_q <= qp_chunk_q + 2'd1;
          if (qp_pos + 4'd4 >= qp_suffix_length_q) begin
            qp_phase_q <= 2'd2;
          end
        end
        default: begin
          qp_phase_q <= 2'd0;
          qp_count_q <= '0;
          qp_chunk_q <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!active_q && start_valid) begin
      root_q <= root_coded;
      cu_level_q <= 3'd3 - 3'(cu_size);
      intra_q <= cu_intra;
      bypass_q <= cu_bypass;
      intra_split_q <= cu_intra && cu_part == 3'd3;
      max_depth_q <= cu_intra ? depth_intra + 3'(cu_part == 3'd3) : depth_inter;
    end
  end

  assign start_ready = !active_q;
  assign busy = active_q || !queue_empty;

endmodule
