module txr_cabac_enc
  import txr_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_en,
  input  logic                  rst,
  output logic                  busy,

  input  logic                  tok_valid,
  output logic                  tok_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]           tok_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic                  er_valid,
  input  logic                  er_ready,
  output logic                  er_buf,
  output logic [8:0]            er_group,
  input  logic [255:0]          er_rdata,
  input  logic                  er_rdata_valid,
  output logic                  er_release_valid,
  output logic                  er_release_buf,
  input  logic                  er_release_ready,

  input  logic [1:0][84:0]      side_split,
  input  logic [1:0][255:0]     side_ts_luma,
  input  logic [1:0][255:0][1:0] side_scan_luma,
  input  logic [1:0][63:0]      side_ts_cb,
  input  logic [1:0][63:0]      side_ts_cr,
  input  logic [1:0][63:0][1:0] side_scan_chroma,
  input  logic [1:0][383:0]     side_nz,
  input  logic [1:0][5:0]       side_qp_out,
  input  logic [1:0][6:0]       rq_done,

  output logic                  bits_valid,
  input  logic                  bits_ready,
  output logic [1:0]            bits_program,
  output logic [21:0]           bits_count,
  output logic [5:0]            bits_qp,

  output logic                  sd_valid,
  input  logic                  sd_ready,
  output logic [31:0]           sd_data,
  output logic [2:0]            sd_count,
  output logic                  sd_last
);

  function automatic logic [31:0] range_lps(input logic [5:0] p);
    case (p)
      6'd0: return {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1: return {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2: return {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3: return {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4: return {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5: return {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6: return {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7: return {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8: return {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9: return {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: return {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: return {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: return {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: return {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: return {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: return {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: return {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: return {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: return {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: return {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: return {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: return {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: return {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: return {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: return {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: return {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: return {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: return {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: return {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: return {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: return {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: return {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: return {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: return {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: return {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: return {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: return {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: return {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: return {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: return {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: return {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: return {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: return {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: return {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: return {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: return {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: return {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: return {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: return {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: return {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: return {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: return {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: return {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: return {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: return {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: return {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: return {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: return {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: return {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: return {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: return {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: return {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: return {8'd9, 8'd8, 8'd7, 8'd6};
      default: return {8'd2, 8'd2, 8'd2, 8'd2};
    endcase
  endfunction

  function automatic logic [5:0] next_lps(input logic [5:0] p);
    case (p)
      6'd0, 6'd1: return 6'd0;
      6'd2: return 6'd1;
      6'd3, 6'd4: return 6'd2;
      6'd5, 6'd6: return 6'd4;
      6'd7: return 6'd5;
      6'd8: return 6'd6;
      6'd9: return 6'd7;
      6'd10: return 6'd8;
      6'd11, 6'd12: return 6'd9;
      6'd13, 6'd14: return 6'd11;
      6'd15: return 6'd12;
      6'd16, 6'd17: return 6'd13;
      6'd18, 6'd19: return 6'd15;
      6'd20, 6'd21: return 6'd16;
      6'd22, 6'd23: return 6'd18;
      6'd24, 6'd25: return 6'd19;
      6'd26, 6'd27: return 6'd21;
      6'd28, 6'd29: return 6'd22;
      6'd30: return 6'd23;
      6'd31, 6'd32: return 6'd24;
      6'd33: return 6'd25;
      6'd34, 6'd35: return 6'd26;
      6'd36, 6'd37: return 6'd27;
      6'd38: return 6'd28;
      6'd39, 6'd40: return 6'd29;
      6'd41, 6'd42, 6'd43: return 6'd30;
      6'd44: return 6'd31;
      6'd45, 6'd46: return 6'd32;
      6'd47, 6'd48, 6'd49: return 6'd33;
      6'd50, 6'd51: return 6'd34;
      6'd52, 6'd53, 6'd54: return 6'd35;
      6'd55, 6'd56, 6'd57: return 6'd36;
      6'd58, 6'd59, 6'd60: return 6'd37;
      6'd61, 6'd62: return 6'd38;
      default: return 6'd63;
    endcase
  endfunction

  function automatic logic [2:0] renorm_shift(input logic [7:2] rlps);
    if (rlps[7]) begin
      return 3'd1;
    end else if (rlps[6]) begin
      return 3'd2;
    end else if (rlps[5]) begin
      return 3'd3;
    end else if (rlps[4]) begin
      return 3'd4;
    end else if (rlps[3]) begin
      return 3'd5;
    end else if (rlps[2]) begin
      return 3'd6;
    end
    return 3'd7;
  endfunction

  localparam logic [1:0] OP_REGULAR = 2'd0;
  localparam logic [1:0] OP_BYPASS = 2'd1;
  localparam logic [1:0] OP_TERMINATE = 2'd2;

  logic [3:0]  tok_kind;
  logic        tok_take;

  assign tok_kind = tok_data[23:20];

  // descriptor fields
  logic [2:0] desc_index_q;
  logic [1:0] slice_type;
  logic [5:0] slice_qp;
  logic       cabac_init_flag;
  logic [1:0] init_type;
  logic [2:0] min_tb_log2;
  logic [2:0] max_tb_log2;
  logic [2:0] depth_inter;
  logic [2:0] depth_intra;
  logic       sdh_enabled;
  logic       qp_delta_enabled;
  logic [1:0] qg_depth;
  logic       ts_enabled;

  always_comb begin
    if (slice_type == 2'd2) begin
      init_type = 2'd0;
    end else if (slice_type == 2'd1) begin
      init_type = cabac_init_flag ? 2'd2 : 2'd1;
    end else begin
      init_type = cabac_init_flag ? 2'd1 : 2'd2;
    end
  end

  // bin source register
  logic       src_valid_q;
  logic [1:0] src_kind_q;
  logic [7:0] src_ctx_q;
  logic       src_bin_q;
  logic [2:0] src_count_q;
  logic [3:0] src_bins_q;
  logic       src_free;

  // engine input register
  logic        eng_valid_q;
  logic [1:0]  eng_kind_q;
  logic        eng_mps_q;
  logic [31:0] eng_rlps_q;
  logic [11:0] eng_shift_q;
  logic [2:0]  eng_count_q;
  logic [3:0]  eng_bins_q;
  logic        eng_ready;

  // tree, residual and their op streams
  logic       tree_start;
  logic       tree_ready;
  logic       tree_done;
  logic       tree_busy;
  logic       tree_op_valid;
  logic       tree_op_ready;
  logic       tree_op_bypass;
  logic [7:0] tree_op_ctx;
  logic       tree_op_bin;
  logic [2:0] tree_op_count;
  logic [3:0] tree_op_bins;
  logic       res_op_valid;
  logic       res_op_ready;
  logic       res_op_bypass;
  logic [7:0] res_op_ctx;
  logic       res_op_bin;
  logic [2:0] res_op_count;
  logic [3:0] res_op_bins;
  logic       res_busy;
  logic       res_turn;
  logic       qp_delta_sent;

  // context operations
  localparam logic [1:0] CTX_IDLE = 2'd0;
  localparam logic [1:0] CTX_SAVE = 2'd1;
  localparam logic [1:0] CTX_RESTORE = 2'd2;
  localparam logic [1:0] CTX_INIT = 2'd3;

  logic [1:0]  ctx_op_q;
  logic [3:0]  ctx_step_q;
  logic [5:0]  ctx_base_q;
  logic        ctx_fill_q;
  logic [4:0]  fill_word_q;
  logic [9:0]  fill_group_q;
  logic [1:0]  init_type_q;
  logic [5:0]  init_qp_q;
  logic [111:0] init_states;
  logic [111:0] init_states_q;
  logic [255:0] ram_rdata;
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [255:0] ram_wdata;

  // program, CTB and CU state
  logic [1:0]       program_q;
  logic [5:0]       qp_last_q;
  logic [3:0][5:0]  qp_saved_q;
  logic [3:0]       saved_in_snapshot_q;
  logic             snapshot_clean_q;
  logic             buf_q;
  logic [2:0]       cu_x8_q;
  logic [2:0]       cu_y8_q;
  logic [1:0]       cu_size_q;
  logic             cu_intra_q;
  logic [2:0]       cu_part_q;
  logic             cu_bypass_q;
  logic [7:0][5:0]  qp_left_q;
  logic [7:0][5:0]  qp_above_q;
  logic [5:0]       qg_pred_q;
  logic             qg_coded_q;
  logic             finish_cu_q;
  logic             report_wait_q;
  logic             report_valid;
  logic [21:0]      report_bits;
  logic             bits_valid_q;
  logic             release_q;

  // token acceptance
  logic       ctx_idle;
  logic       tree_allowed;
  logic [6:0] cu_end_cell;
  logic       accept;
  logic       cu_open;

  assign ctx_idle = ctx_op_q == CTX_IDLE && !ctx_fill_q;
  assign cu_end_cell = 7'({cu_y8_q[2], cu_x8_q[2], cu_y8_q[1], cu_x8_q[1], cu_y8_q[0], cu_x8_q[0]})
                     + (7'd1 << {cu_size_q, 1'b0});
  assign tree_allowed = tree_ready && rq_done[buf_q] >= cu_end_cell;

  // the buffer goes back after TERM, so TERM waits until the requantizer has finished the CTB
  always_comb begin
    accept = 1'b0;
    cu_open = tree_done || finish_cu_q;
    if (!tree_busy) begin
      case (tok_kind)
        TOK_REG, TOK_BYP: accept = src_free;
        TOK_TERM: accept = src_free && !report_wait_q && !bits_valid_q && !release_q && rq_done[buf_q] == 7'd64;
        TOK_WPP: accept = !src_valid_q && ctx_idle;
        TOK_SEG, TOK_EOS: accept = !src_valid_q && ctx_idle && !cu_open;
        TOK_TREE: accept = tree_allowed && !cu_open;
        TOK_CU: accept = !cu_open;
        default: accept = 1'b1;
      endcase
    end
  end

  assign tok_take = tok_valid && accept;
  assign tok_ready = tok_valid && accept && clk_en;
  assign tree_start = tok_take && tok_kind == TOK_TREE;

  // bin source
  logic       p0_go;
  logic       tree_res_valid;

  assign src_free = !src_valid_q || p0_go;
  assign res_op_ready = src_free && res_turn;
  assign tree_op_ready = src_free;
  assign tree_res_valid = (res_op_valid && res_turn) || tree_op_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid_q <= 1'b0;
    end else if (src_free) begin
      src_valid_q <= tree_res_valid
                  || (tok_take && (tok_kind == TOK_REG || tok_kind == TOK_BYP || tok_kind == TOK_TERM));
    end
  end

  always_ff @(posedge clk) begin
    if (src_free) begin
      if (res_op_valid && res_turn) begin
        src_kind_q <= res_op_bypass ? OP_BYPASS : OP_REGULAR;
        src_ctx_q <= res_op_ctx;
        src_bin_q <= res_op_bin;
        src_count_q <= res_op_count;
        src_bins_q <= res_op_bins;
      end else if (tree_op_valid) begin
        src_kind_q <= tree_op_bypass ? OP_BYPASS : OP_REGULAR;
        src_ctx_q <= tree_op_ctx;
        src_bin_q <= tree_op_bin;
        src_count_q <= tree_op_count;
        src_bins_q <= tree_op_bins;
      end else begin
        case (tok_kind)
          TOK_BYP: src_kind_q <= OP_BYPASS;
          TOK_TERM: src_kind_q <= OP_TERMINATE;
          default: src_kind_q <= OP_REGULAR;
        endcase
        src_ctx_q <= tok_data[7:0];
        src_bin_q <= tok_data[8];
        src_count_q <= tok_data[2:0];
        src_bins_q <= tok_kind == TOK_TERM ? {3'b000, tok_data[0]} : tok_data[6:3];
      end
    end
  end

  // context working set and selection
  logic [CTX_COUNT-1:0][6:0] ctx_q;
  logic [6:0] ctx_state;
  logic [5:0] ctx_p;
  logic [6:0] ctx_next;
  logic [31:0] p0_rlps;
  logic       p0_mps;

  // An update is written into the working set a cycle after its bin, from a pending register
  // with its write select decoded per context, so that the next-state logic reaches a few flops
  // and not every context. A read of the pending context takes its new state.
  logic                 update_valid_q;
  logic [7:0]           update_ctx_q;
  logic [6:0]           update_state_q;
  logic [CTX_COUNT-1:0] update_hit_q;
  logic                 update_read;

  assign p0_go = src_valid_q && ctx_idle && (!eng_valid_q || eng_ready);
  assign update_read = update_valid_q && (update_ctx_q == src_ctx_q);
  assign ctx_state = update_read ? update_state_q : ctx_q[src_ctx_q];
  assign ctx_p = ctx_state[6:1];
  assign p0_mps = src_bin_q == ctx_state[0];
  assign p0_rlps = range_lps(ctx_p);

  always_comb begin
    if (p0_mps) begin
      ctx_next = {ctx_p == 6'd62 ? 6'd62 : ctx_p + 6'd1, ctx_state[0]};
    end else begin
      ctx_next = {next_lps(ctx_p), ctx_p == '0 ? !ctx_state[0] : ctx_state[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_valid_q <= 1'b0;
    end else if (p0_go) begin
      eng_valid_q <= 1'b1;
    end else if (eng_ready) begin
      eng_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_go) begin
      eng_kind_q <= src_kind_q;
      eng_mps_q <= p0_mps;
      eng_rlps_q <= p0_rlps;
      for (int q = 0; q < 4; q++) begin
        eng_shift_q[3*q +: 3] <= renorm_shift(p0_rlps[8*q+2 +: 6]);
      end
      eng_count_q <= src_count_q;
      eng_bins_q <= src_bins_q;
    end
  end

  // working set writes
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_q <= 1'b0;
      update_hit_q <= '0;
    end else begin
      update_valid_q <= p0_go && src_kind_q == OP_REGULAR;
      for (int i = 0; i < CTX_COUNT; i++) begin
        update_hit_q[i] <= p0_go && src_kind_q == OP_REGULAR && src_ctx_q == 8'(i);
      end
    end
    update_ctx_q <= src_ctx_q;
    update_state_q <= ctx_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CTX_COUNT; i++) begin
      if (update_hit_q[i]) begin
        ctx_q[i] <= update_state_q;
      end else if (fill_word_q[i/36]) begin
        ctx_q[i] <= ram_rdata[7*(i % 36) +: 7];
      end else if (fill_group_q[i/16]) begin
        ctx_q[i] <= init_states_q[7*(i % 16) +: 7];
      end
    end
  end

  // context RAM sequencing
  txr_ctx_init u_ctx_init (
    .init_type (init_type_q),
    .slice_qp  (init_qp_q),
    .group     (ctx_step_q),
    .states    (init_states)
  );

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = ctx_base_q + 6'(ctx_step_q);
    for (int k = 0; k < 36; k++) begin
      ram_wdata[7*k +: 7] = '0;
    end
    ram_wdata[255:252] = '0;
    for (int w = 0; w < 5; w++) begin
      if (ctx_step_q == 4'(w)) begin
        for (int k = 0; k < 36; k++) begin
          if (36 * w + k < CTX_COUNT) begin
            ram_wdata[7*k +: 7] = ctx_q[36*w+k];
          end
        end
      end
    end
    if (ctx_op_q == CTX_SAVE) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
    end else if (ctx_op_q == CTX_RESTORE) begin
      ram_ce = 1'b1;
    end
  end

  txr_sram_ctx u_ctx_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  logic [1:0] seg_action;
  logic [1:0] seg_program;

  assign seg_action = tok_data[1:0];
  assign seg_program = tok_data[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_op_q <= CTX_IDLE;
      ctx_fill_q <= 1'b0;
      fill_word_q <= '0;
      fill_group_q <= '0;
      ctx_step_q <= '0;
    end else begin
      ctx_fill_q <= 1'b0;
      fill_word_q <= '0;
      fill_group_q <= '0;
      if (ctx_op_q != CTX_IDLE) begin
        ctx_step_q <= ctx_step_q + 4'd1;
        ctx_fill_q <= ctx_op_q != CTX_SAVE;
        if (ctx_op_q == CTX_RESTORE) begin
          fill_word_q <= 5'd1 << ctx_step_q;
        end
        if (ctx_op_q == CTX_INIT) begin
          fill_group_q <= 10'd1 << ctx_step_q;
        end
        if ((ctx_op_q != CTX_INIT && ctx_step_q == 4'd4) || ctx_step_q == 4'd9) begin
          ctx_op_q <= CTX_IDLE;
        end
      end else if (tok_take && tok_kind == TOK_SEG) begin
        ctx_step_q <= '0;
        ctx_op_q <= seg_action == CTX_ACT_INIT ? CTX_INIT : CTX_RESTORE;
      end else if (tok_take && tok_kind == TOK_WPP) begin
        ctx_step_q <= '0;
        ctx_op_q <= CTX_SAVE;
      end else if (tok_take && tok_kind == TOK_EOS && !snapshot_clean_q) begin
        // An EOS with no bin since the snapshot skips the save, and the program's saved set is
        // then read from the snapshot words. This keeps the switch within 16 cycles.
        ctx_step_q <= '0;
        ctx_op_q <= CTX_SAVE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_op_q == CTX_INIT) begin
      init_states_q <= init_states;
    end
    if (tok_take && tok_kind == TOK_SEG) begin
      init_type_q <= init_type;
      init_qp_q <= slice_qp;
      if (seg_action == CTX_ACT_WPP || saved_in_snapshot_q[seg_program]) begin
        ctx_base_q <= {seg_program, 4'd5};
      end else begin
        ctx_base_q <= {seg_program, 4'd0};
      end
    end else if (tok_take && tok_kind == TOK_WPP) begin
      ctx_base_q <= {program_q, 4'd5};
    end else if (tok_take && tok_kind == TOK_EOS) begin
      ctx_base_q <= {program_q, 4'd0};
    end
  end

  // program and quantization group state
  logic        qg_start;
  logic [5:0]  qp_a;
  logic [5:0]  qp_b;
  logic [5:0]  qp_pred;
  logic [5:0]  qp_out;
  logic [5:0]  qp_delta_out_q;
  logic [6:0]  qp_diff;
  logic [6:0]  qp_delta;
  logic [5:0]  cu_qp;
  logic [2:0]  qg_mask;
  logic [2:0]  tok_cu_x8;
  logic [2:0]  tok_cu_y8;

  assign tok_cu_x8 = tok_data[2:0];
  assign tok_cu_y8 = tok_data[5:3];
  assign qg_mask = 3'((4'd8 >> qg_depth) - 4'd1);
  assign qg_start = (tok_cu_x8 & qg_mask) == '0 && (tok_cu_y8 & qg_mask) == '0;
  assign qp_a = tok_cu_x8 != '0 ? qp_left_q[tok_cu_y8] : qp_last_q;
  assign qp_b = tok_cu_y8 != '0 ? qp_above_q[tok_cu_x8] : qp_last_q;
  assign qp_pred = 6'((7'(qp_a) + 7'(qp_b) + 7'd1) >> 1);
  assign qp_out = side_qp_out[buf_q];
  assign qp_diff = 7'(qp_delta_out_q) - 7'(qg_pred_q);
  assign cu_qp = qg_coded_q ? qp_out : qg_pred_q;

  // The delta takes the output QP from a register near the tree, away from the buffer select's
  // fan-out. It lags a buffer switch by a cycle, as the CU token that sets the predictor does.
  always_ff @(posedge clk) begin
    qp_delta_out_q <= qp_out;
  end

  // wrap the difference into -26 to 25
  always_comb begin
    if ($signed(qp_diff) < -7'sd26) begin
      qp_delta = qp_diff + 7'd52;
    end else if ($signed(qp_diff) > 7'sd25) begin
      qp_delta = qp_diff - 7'd52;
    end else begin
      qp_delta = qp_diff;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      program_q <= '0;
      qp_last_q <= '0;
      qp_saved_q <= '0;
      saved_in_snapshot_q <= '0;
      snapshot_clean_q <= 1'b0;
      buf_q <= 1'b0;
      desc_index_q <= '0;
      slice_type <= '0;
      slice_qp <= '0;
      cabac_init_flag <= 1'b0;
      min_tb_log2 <= 3'd2;
      max_tb_log2 <= 3'd2;
      depth_inter <= '0;
      depth_intra <= '0;
      sdh_enabled <= 1'b0;
      qp_delta_enabled <= 1'b0;
      qg_depth <= '0;
      ts_enabled <= 1'b0;
      qg_pred_q <= '0;
      qg_coded_q <= 1'b0;
      finish_cu_q <= 1'b0;
      release_q <= 1'b0;
      er_release_buf <= 1'b0;
    end else begin
      finish_cu_q <= 1'b0;
      if (er_release_valid && er_release_ready) begin
        release_q <= 1'b0;
      end

      // the buffer goes back only once rate control holds the CTB's bits, because the
      // release lets the requantizer ask for the next QP
      if (bits_valid && bits_ready) begin
        release_q <= 1'b1;
      end
      if (p0_go && src_kind_q == OP_REGULAR) begin
        snapshot_clean_q <= 1'b0;
      end
      if (qp_delta_sent) begin
        qg_coded_q <= 1'b1;
      end
      if (tree_done) begin
        finish_cu_q <= 1'b1;
      end

      // the finished CU's QpY feeds later predictions
      if (finish_cu_q) begin
        qp_last_q <= cu_qp;
        for (int k = 0; k < 8; k++) begin
          if (3'(k) >= cu_y8_q && 4'(k) < 4'(cu_y8_q) + (4'd1 << cu_size_q)) begin
            qp_left_q[k] <= cu_qp;
          end
          if (3'(k) >= cu_x8_q && 4'(k) < 4'(cu_x8_q) + (4'd1 << cu_size_q)) begin
            qp_above_q[k] <= cu_qp;
          end
        end
      end

      if (tok_take) begin
        case (tok_kind)
          TOK_DESC: begin
            desc_index_q <= desc_index_q + 3'd1;
            case (desc_index_q)
              3'd0: begin
                slice_type <= tok_data[4:3];
                slice_qp <= tok_data[10:5];
              end
              3'd1: begin
                cabac_init_flag <= tok_data[16];
              end
              3'd4: begin
                min_tb_log2 <= 3'(tok_data[8:7]) + 3'd2;
                max_tb_log2 <= 3'(tok_data[10:9]) + 3'd2;
                depth_inter <= tok_data[13:11];
                depth_intra <= tok_data[16:14];
                sdh_enabled <= tok_data[18];
                qp_delta_enabled <= tok_data[19];
              end
              3'd5: begin
                qg_depth <= tok_data[1:0];
                ts_enabled <= tok_data[2];
              end
              default: begin
              end
            endcase
          end
          TOK_SEG: begin
            desc_index_q <= '0;
            program_q <= seg_program;
            qp_last_q <= seg_action == CTX_ACT_SAVED ? qp_saved_q[seg_program] : slice_qp;
            snapshot_clean_q <= 1'b0;
          end
          TOK_CTU: begin
            buf_q <= tok_data[12];
          end
          TOK_WPP: begin
            snapshot_clean_q <= 1'b1;
          end
          TOK_CU: begin
            if (qg_start) begin
              qg_pred_q <= qp_pred;
              qg_coded_q <= 1'b0;
            end
            if (tok_data[9]) begin
              finish_cu_q <= 1'b1;
            end
          end
          TOK_TERM: begin
            er_release_buf <= buf_q;
          end
          TOK_EOS: begin
            qp_saved_q[program_q] <= qp_last_q;
            saved_in_snapshot_q[program_q] <= snapshot_clean_q;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tok_take && tok_kind == TOK_CU) begin
      cu_x8_q <= tok_cu_x8;
      cu_y8_q <= tok_cu_y8;
      cu_size_q <= tok_data[7:6];
      cu_intra_q <= tok_data[8];
      cu_part_q <= tok_data[13:11];
      cu_bypass_q <= tok_data[14];
    end
  end

  // Valids toward other regions are masked with clk_en as well, so that a transfer completes
  // only in a cycle that ends with an edge of this clock.
  assign er_release_valid = release_q && clk_en;

  // bit reports

  always_ff @(posedge clk) begin
    if (rst) begin
      report_wait_q <= 1'b0;
      bits_valid_q <= 1'b0;
      bits_program <= '0;
      bits_qp <= '0;
      bits_count <= '0;
    end else begin
      if (bits_valid_q && bits_ready) begin
        bits_valid_q <= 1'b0;
      end
      if (tok_take && tok_kind == TOK_TERM) begin
        report_wait_q <= 1'b1;
        bits_program <= program_q;
        bits_qp <= qp_out;
      end
      if (report_valid) begin
        report_wait_q <= 1'b0;
        bits_valid_q <= 1'b1;
        bits_count <= report_bits;
      end
    end
  end

  assign bits_valid = bits_valid_q && clk_en;

  // units
  logic       block_valid;
  logic       block_ready;
  logic [1:0] block_cidx;
  logic [2:0] block_log2;
  logic [3:0] block_x4;
  logic [3:0] block_y4;
  logic [1:0] block_scan;
  logic       block_ts_coded;
  logic       block_ts;
  logic       block_hiding;
  logic       block_done;
  logic       res_er_valid;

  txr_enc_tree u_tree (
    .clk              (clk),
    .rst              (rst),
    .busy             (tree_busy),
    .start_valid      (tree_start),
    .start_ready      (tree_ready),
    .root_coded       (tok_data[0]),
    .cu_x8            (cu_x8_q),
    .cu_y8            (cu_y8_q),
    .cu_size          (cu_size_q),
    .cu_intra         (cu_intra_q),
    .cu_part          (cu_part_q),
    .cu_bypass        (cu_bypass_q),
    .done             (tree_done),
    .min_tb_log2      (min_tb_log2),
    .max_tb_log2      (max_tb_log2),
    .depth_inter      (depth_inter),
    .depth_intra      (depth_intra),
    .qp_delta_enabled (qp_delta_enabled),
    .ts_enabled       (ts_enabled),
    .sdh_enabled      (sdh_enabled),
    .qg_coded         (qg_coded_q),
    .qp_delta         (qp_delta),
    .qp_delta_sent    (qp_delta_sent),
    .split            (side_split[buf_q]),
    .ts_luma          (side_ts_luma[buf_q]),
    .scan_luma        (side_scan_luma[buf_q]),
    .ts_cb            (side_ts_cb[buf_q]),
    .ts_cr            (side_ts_cr[buf_q]),
    .scan_chroma      (side_scan_chroma[buf_q]),
    .nz               (side_nz[buf_q]),
    .block_valid      (block_valid),
    .block_ready      (block_ready),
    .block_cidx       (block_cidx),
    .block_log2       (block_log2),
    .block_x4         (block_x4),
    .block_y4         (block_y4),
    .block_scan       (block_scan),
    .block_ts_coded   (block_ts_coded),
    .block_ts         (block_ts),
    .block_hiding     (block_hiding),
    .block_done       (block_done),
    .res_turn         (res_turn),
    .op_valid         (tree_op_valid),
    .op_ready         (tree_op_ready),
    .op_bypass        (tree_op_bypass),
    .op_ctx           (tree_op_ctx),
    .op_bin           (tree_op_bin),
    .op_count         (tree_op_count),
    .op_bins          (tree_op_bins)
  );

  txr_enc_residual u_residual (
    .clk            (clk),
    .rst            (rst),
    .busy           (res_busy),
    .block_valid    (block_valid),
    .block_ready    (block_ready),
    .block_cidx     (block_cidx),
    .block_log2     (block_log2),
    .block_x4       (block_x4),
    .block_y4       (block_y4),
    .block_scan     (block_scan),
    .block_ts_coded (block_ts_coded),
    .block_ts       (block_ts),
    .block_hiding   (block_hiding),
    .block_buf      (buf_q),
    .block_done     (block_done),
    .nz             (side_nz[buf_q]),
    .er_valid       (res_er_valid),
    .er_ready       (er_ready),
    .er_buf         (er_buf),
    .er_group       (er_group),
    .er_rdata       (er_rdata),
    .er_rdata_valid (er_rdata_valid),
    .op_valid       (res_op_valid),
    .op_ready       (res_op_ready),
    .op_bypass      (res_op_bypass),
    .op_ctx         (res_op_ctx),
    .op_bin         (res_op_bin),
    .op_count       (res_op_count),
    .op_bins        (res_op_bins)
  );

  assign er_valid = res_er_valid && clk_en;

  logic       engine_busy;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_last;

  txr_enc_engine u_engine (
    .clk          (clk),
    .rst          (rst),
    .busy         (engine_busy),
    .op_valid     (eng_valid_q),
    .op_ready     (eng_ready),
    .op_kind      (eng_kind_q),
    .op_mps       (eng_mps_q),
    .op_rlps      (eng_rlps_q),
    .op_shift     (eng_shift_q),
    .op_count     (eng_count_q),
    .op_bins      (eng_bins_q),
    .report_valid (report_valid),
    .report_bits  (report_bits),
    .byte_valid   (byte_valid),
    .byte_ready   (sd_ready),
    .byte_data    (byte_data),
    .byte_last    (byte_last)
  );

  assign sd_valid = byte_valid && clk_en;
  assign sd_data = {byte_data, 24'd0};
  assign sd_count = 3'd1;
  assign sd_last = byte_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= src_valid_q || eng_valid_q || engine_busy || tree_busy || res_busy || !ctx_idle
           || report_wait_q || bits_valid_q || finish_cu_q || release_q || tree_start;
    end
  end

endmodule
