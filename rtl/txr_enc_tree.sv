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

  // coded flag pyramids per node level
  logic [63:0] luma_l3;
  logic [15:0] luma_l2;
  logic [3:0]  luma_l1;
  logic [15:0] cb_l2;
  logic [3:0]  cb_l1;
  logic [15:0] cr_l2;
  logic [3:0]  cr_l1;

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        luma_l3[8*y+x] = nz[32*y+2*x] | nz[32*y+2*x+1] | nz[32*y+16+2*x] | nz[32*y+16+2*x+1];
      end
    end
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        luma_l2[4*y+x] = luma_l3[16*y+2*x] | luma_l3[16*y+2*x+1] | luma_l3[16*y+8+2*x] | luma_l3[16*y+8+2*x+1];
        cb_l2[4*y+x] = nz[256+16*y+2*x] | nz[256+16*y+2*x+1] | nz[256+16*y+8+2*x] | nz[256+16*y+8+2*x+1];
        cr_l2[4*y+x] = nz[320+16*y+2*x] | nz[320+16*y+2*x+1] | nz[320+16*y+8+2*x] | nz[320+16*y+8+2*x+1];
      end
    end
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 2; x++) begin
        luma_l1[2*y+x] = luma_l2[8*y+2*x] | luma_l2[8*y+2*x+1] | luma_l2[8*y+4+2*x] | luma_l2[8*y+4+2*x+1];
        cb_l1[2*y+x] = cb_l2[8*y+2*x] | cb_l2[8*y+2*x+1] | cb_l2[8*y+4+2*x] | cb_l2[8*y+4+2*x+1];
        cr_l1[2*y+x] = cr_l2[8*y+2*x] | cr_l2[8*y+2*x+1] | cr_l2[8*y+4+2*x] | cr_l2[8*y+4+2*x+1];
      end
    end
  end

  function automatic logic luma_coded(input logic [2:0] level, input logic [3:0] x4, input logic [3:0] y4);
    case (level)
      3'd0: return |luma_l1;
      3'd1: return luma_l1[{y4[3], x4[3]}];
      3'd2: return luma_l2[{y4[3:2], x4[3:2]}];
      3'd3: return luma_l3[{y4[3:1], x4[3:1]}];
      default: return nz[{1'b0, y4, x4}];
    endcase
  endfunction

  // A 4x4 luma node reports the chroma of its 8x8 parent.
  function automatic logic chroma_coded(input logic [2:0] level, input logic [2:0] x8, input logic [2:0] y8,
                                        input logic [3:0] l1, input logic [15:0] l2, input logic [63:0] l3);
    case (level)
      3'd0: return |l1;
      3'd1: return l1[{y8[2], x8[2]}];
      3'd2: return l2[{y8[2:1], x8[2:1]}];
      default: return l3[{y8, x8}];
    endcase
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
  logic [3:0] qp_pos_q;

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
  logic [5:0] q8;
  logic [7:0] p4;

  assign depth = level_q - cu_level_q;
  assign log2_size = 3'd6 - level_q;
  assign child = {y4_q[0], x4_q[0]};
  assign q8 = {y4_q[3:1], x4_q[3:1]};
  assign p4 = {y4_q, x4_q};

  // Node flags are read from the side buses a cycle ahead, for the start node, the first child
  // and the next node in z-order, so that the step logic sees only registered flags.
  function automatic logic [5:0] node_flags(input logic [2:0] level, input logic [3:0] x4, input logic [3:0] y4);
    logic [6:0] index;
    logic [2:0] up;
    case (level)
      3'd0: index = 7'd0;
      3'd1: index = 7'd1 + 7'({y4[3], x4[3]});
      3'd2: index = 7'd5 + 7'({y4[3:2], x4[3:2]});
      default: index = 7'd21 + 7'({y4[3:1], x4[3:1]});
    endcase
    up = level - 3'd1;
    return {level <= 3'd3 && split[index],
            luma_coded(level, x4, y4),
            chroma_coded(level, x4[3:1], y4[3:1], cb_l1, cb_l2, nz[319:256]),
            chroma_coded(level, x4[3:1], y4[3:1], cr_l1, cr_l2, nz[383:320]),
            chroma_coded(up, x4[3:1], y4[3:1], cb_l1, cb_l2, nz[319:256]),
            chroma_coded(up, x4[3:1], y4[3:1], cr_l1, cr_l2, nz[383:320])};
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

  always_comb begin
    qp_chunk = 4'(qp_suffix_bins_q >> (qp_suffix_length_q - qp_pos_q - 4'd4));
    if (qp_suffix_length_q - qp_pos_q >= 4'd4) begin
      qp_chunk_count = 3'd4;
    end else begin
      qp_chunk_count = 3'(qp_suffix_length_q - qp_pos_q);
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
    block_scan = scan_luma[p4];
    block_ts = ts_luma[p4];
    block_ts_coded = ts_enabled && !bypass_q && log2_size == 3'd2;
    block_hiding = sdh_enabled && !bypass_q;
    if (current == 4'(S_RES_CB) || current == 4'(S_RES_CR)) begin
      block_cidx = current == 4'(S_RES_CB) ? 2'd1 : 2'd2;
      block_log2 = level_q <= 3'd3 ? log2_size - 3'd1 : 3'd2;
      block_ts = current == 4'(S_RES_CB) ? ts_cb[q8] : ts_cr[q8];
      block_x4 = {1'b0, x4_q[3:1]};
      block_y4 = {1'b0, y4_q[3:1]};
      block_scan = scan_chroma[q8];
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

  logic [2:0] next_level;
  logic [3:0] next_x4;
  logic [3:0] next_y4;
  logic [5:0] next_flags;
  logic [5:0] child_flags;

  always_comb begin
    if (!active_q) begin
      next_level = 3'd3 - 3'(cu_size);
      next_x4 = {cu_x8, 1'b0};
      next_y4 = {cu_y8, 1'b0};
    end else begin
      next_level = 3'd4 - trailing;
      next_x4 = {z_next[6], z_next[4], z_next[2], z_next[0]};
      next_y4 = {z_next[7], z_next[5], z_next[3], z_next[1]};
    end
    next_flags = node_flags(next_level, next_x4, next_y4);
    child_flags = node_flags(level_q + 3'd1, x4_q, y4_q);
  end

  always_ff @(posedge clk) begin
    if (!active_q) begin
      flags_q <= next_flags;
    end else if (node_end) begin
      flags_q <= node_split ? child_flags : next_flags;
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
      qp_pos_q <= '0;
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
          qp_pos_q <= qp_pos_q + 4'd4;
          if (qp_pos_q + 4'd4 >= qp_suffix_length_q) begin
            qp_phase_q <= 2'd2;
          end
        end
        default: begin
          qp_phase_q <= 2'd0;
          qp_count_q <= '0;
          qp_pos_q <= '0;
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
