module txr_cabac_dec
  import txr_pkg::*;
(
  input  logic         clk,
  input  logic         clk_en,
  input  logic         rst,

  input  logic [127:0] desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  input  logic [31:0]  rbsp_data,
  input  logic [2:0]   rbsp_count,
  input  logic         rbsp_last,
  input  logic         rbsp_valid,
  output logic         rbsp_ready,

  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [23:0]  tok_data,

  output logic         dw_valid,
  input  logic         dw_ready,
  output logic         dw_buf,
  output logic [8:0]   dw_group,
  output logic [255:0] dw_data,

  input  logic         ds_ready,
  output logic         ds_buf,
  output logic         ds_ctb_valid,
  output logic [11:0]  ds_ctb_addr,
  output logic [1:0]   ds_program,
  output logic         ds_sdh,
  output logic [5:0]   ds_cb_offset,
  output logic [5:0]   ds_cr_offset,
  output logic         ds_node_valid,
  output logic [6:0]   ds_node_index,
  output logic         ds_node_split,
  output logic         ds_node_cu,
  output logic         ds_cu_valid,
  output logic [2:0]   ds_cu_x8,
  output logic [2:0]   ds_cu_y8,
  output logic [2:0]   ds_cu_log2,
  output logic [5:0]   ds_cu_qp,
  output logic         ds_cu_intra,
  output logic         ds_cu_bypass,
  output logic         ds_cu_keep,
  output logic         ds_tu_valid,
  output logic [3:0]   ds_tu_x4,
  output logic [3:0]   ds_tu_y4,
  output logic         ds_tu_ts,
  output logic [1:0]   ds_tu_scan,
  output logic         ds_tuc_valid,
  output logic [2:0]   ds_tuc_x8,
  output logic [2:0]   ds_tuc_y8,
  output logic         ds_tuc_ts_cb,
  output logic         ds_tuc_ts_cr,
  output logic [1:0]   ds_tuc_scan,
  output logic         ds_done_valid,
  output logic [6:0]   ds_done_cells,
  input  logic [1:0]   buf_free,

  output logic         busy
);

  localparam logic [1:0] OP_REGULAR = 2'd0;
  localparam logic [1:0] OP_BYPASS = 2'd1;
  localparam logic [1:0] OP_TERMINATE = 2'd2;

  localparam logic [2:0] DS_CTB = 3'd0;
  localparam logic [2:0] DS_NODE = 3'd1;
  localparam logic [2:0] DS_CU = 3'd2;
  localparam logic [2:0] DS_TU_LUMA = 3'd3;
  localparam logic [2:0] DS_TU_CHROMA = 3'd4;
  localparam logic [2:0] DS_DONE = 3'd5;

  localparam logic [2:0] PART_2NX2N = 3'd0;
  localparam logic [2:0] PART_2NXN = 3'd1;
  localparam logic [2:0] PART_NX2N = 3'd2;
  localparam logic [2:0] PART_NXN = 3'd3;
  localparam logic [2:0] PART_2NXNU = 3'd4;
  localparam logic [2:0] PART_2NXND = 3'd5;
  localparam logic [2:0] PART_NLX2N = 3'd6;
  localparam logic [2:0] PART_NRX2N = 3'd7;

  localparam logic [1:0] PRED_L0 = 2'd0;
  localparam logic [1:0] PRED_L1 = 2'd1;
  localparam logic [1:0] PRED_BI = 2'd2;

  localparam logic [5:0] MODE_PLANAR = 6'd0;
  localparam logic [5:0] MODE_DC = 6'd1;
  localparam logic [5:0] MODE_HORIZONTAL = 6'd10;
  localparam logic [5:0] MODE_VERTICAL = 6'd26;
  localparam logic [5:0] MODE_ANGULAR_34 = 6'd34;

  // parser states
  typedef enum logic [6:0] {
    S_SWITCH,
    S_CTU_TAKE,
    S_ABOVE_READ,
    S_SAO_BEGIN,
    S_SAO_LEFT_DONE,
    S_SAO_UP_DONE,
    S_SAO_COMPONENT,
    S_SAO_TYPE0_DONE,
    S_SAO_TYPE1_DONE,
    S_SAO_OFFSET,
    S_SAO_OFFSET_DONE,
    S_SAO_SIGN,
    S_SAO_SIGN_DONE,
    S_SAO_BAND,
    S_SAO_BAND_DONE,
    S_SAO_CLASS_DONE,
    S_SAO_NEXT,
    S_CQT_VISIT,
    S_CQT_SPLIT_DONE,
    S_CQT_APPLY,
    S_CQT_ADVANCE,
    S_CU_BYPASS_DONE,
    S_CU_SKIP_DONE,
    S_CU_PRED_MODE_DONE,
    S_CU_PART0_DONE,
    S_CU_PART1_DONE,
    S_CU_PART2_DONE,
    S_CU_AMP_DONE,
    S_CU_AMP_POSITION_DONE,
    S_INTRA_FLAG_DONE,
    S_INTRA_MODE,
    S_INTRA_MPM_DONE,
    S_INTRA_REMAINDER_DONE,
    S_INTRA_CHROMA0_DONE,
    S_INTRA_CHROMA1_DONE,
    S_PU_MERGE_DONE,
    S_PU_MERGE_INDEX0_DONE,
    S_PU_MERGE_INDEX1_DONE,
    S_PU_DIRECTION0_DONE,
    S_PU_DIRECTION1_DONE,
    S_PU_LIST,
    S_PU_MVD,
    S_PU_MVP,
    S_PU_REF0_DONE,
    S_PU_REF1_DONE,
    S_PU_REF_BYPASS_DONE,
    S_MVD_G0X_DONE,
    S_MVD_G0Y_DONE,
    S_MVD_G1X_DONE,
    S_MVD_G1Y_DONE,
    S_MVD_COMPONENT,
    S_MVD_PREFIX_DONE,
    S_MVD_SUFFIX_DONE,
    S_MVD_SIGN_DONE,
    S_PU_MVP_DONE,
    S_PU_NEXT,
    S_CU_TOKEN,
    S_CU_ROOT_DONE,
    S_TT_VISIT,
    S_TT_SPLIT_DONE,
    S_TT_CBF_CB,
    S_TT_CBF_CB_DONE,
    S_TT_CBF_CR,
    S_TT_CBF_CR_DONE,
    S_TT_NODE,
    S_TT_CBF_LUMA_DONE,
    S_QP_PREFIX_DONE,
    S_QP_SUFFIX_PREFIX_DONE,
    S_QP_SUFFIX,
    S_QP_SUFFIX_DONE,
    S_QP_SIGN,
    S_QP_SIGN_DONE,
    S_TU_LUMA,
    S_CU_END,
    S_RES_TS_DONE,
    S_RES_LAST_X_DONE,
    S_RES_LAST_Y_DONE,
    S_RES_SUFFIX_X_DONE,
    S_RES_SUFFIX_Y_DONE,
    S_RES_CSBF_DONE,
    S_RES_SIG,
    S_RES_SIG_DONE,
    S_RES_G1_BEGIN,
    S_RES_G1,
    S_RES_G1_DONE,
    S_RES_G2_DONE,
    S_RES_SIGNS,
    S_RES_SIGNS_DONE,
    S_RES_REMAINING,
    S_RES_PREFIX_DONE,
    S_RES_SUFFIX,
    S_RES_SUFFIX_DONE,
    S_RES_COMMIT,
    S_RES_END,
    S_CTU_END,
    S_WPP_STORE,
    S_CTU_TERMINATE,
    S_CTU_TERMINATE_DONE
  } parse_state_t;

  typedef struct packed {
    parse_state_t state;
    logic [3:0]   step;

    logic [119:0] desc;
    logic [11:0]  slice_addr;
    logic         first_qg;
    logic [1:0]   save_program;
    logic         save_needed;
    logic [2:0]   save_step;
    logic         eos_pending;
    logic         flushed;
    logic         desc_taken;
    logic [2:0]   token_step;
    logic         load_done;
    logic         restore_due;
    logic [2:0]   restore_word;
    logic [1:0]   above_step;
    logic         above_loaded;
    logic         engine_ready;

    logic [11:0]  ctb_addr;
    logic [5:0]   ctb_x;
    logic [5:0]   ctb_y;
    logic [11:0]  locate_remainder;
    logic [1:0]   locate_step;
    logic         buffer;
    logic         next_buffer;
    logic         left_ctb;
    logic         above_ctb;
    logic [1:0][6:0] done;

    logic [7:0][1:0]  left_depth;
    logic [7:0][1:0]  above_depth;
    logic [7:0]       left_skip;
    logic [7:0]       above_skip;
    logic [15:0][5:0] left_mode;
    logic [15:0][5:0] above_mode;
    logic [7:0][5:0]  left_qp;
    logic [7:0][5:0]  above_qp;

    logic [5:0]   last_qp;
    logic [5:0]   qp_pred;
    logic [6:0]   qp_delta;
    logic         qp_delta_coded;

    logic [3:0][15:0]       program_depth;
    logic [3:0][7:0]        program_skip;
    logic [3:0][15:0][5:0]  program_mode;
    logic [3:0][11:0]       program_slice_addr;
    logic [3:0][5:0]        program_qp;
    logic [3:0]             program_in_snapshot;

    logic [5:0]   z;
    logic [1:0]   level;
    logic         split;

    logic [5:0]   cu_z;
    logic [1:0]   cu_level;
    logic         cu_intra;
    logic         cu_skip;
    logic         cu_merge;
    logic         cu_bypass;
    logic [2:0]   cu_part;
    logic         horizontal;
    logic         cu_tree;
    logic         tt_split0;
    logic [1:0]   pb;
    logic [3:0]   pb_flags;
    logic [3:0][5:0] pb_mode;
    logic [2:0]   chroma_choice;
    logic [4:0]   count;
    logic [4:0]   remaining;
    logic [4:0]   value;

    logic [1:0]   sao_component;
    logic [1:0]   sao_type;
    logic [1:0]   sao_chroma_type;
    logic [2:0]   sao_index;
    logic [3:0]   sao_nonzero;

    logic [1:0]   pu;
    logic [1:0]   inter_dir;
    logic         list;
    logic         mvd_g0x;
    logic         mvd_g0y;
    logic         mvd_g1x;
    logic         mvd_g1y;
    logic         mvd_component;

    logic [7:0]   tz;
    logic [2:0]   tl;
    logic         tsplit;
    logic [4:0]   cbf_cb;
    logic [4:0]   cbf_cr;
    logic         cbf_luma;
    logic [2:0]   max_trafo_depth;
    logic         ts_cb;
    logic         ts_cr;

    logic [3:0]   rx4;
    logic [3:0]   ry4;
    logic [2:0]   rlog2;
    logic [1:0]   rcidx;
    logic [1:0]   rscan;
    logic         rts;
    logic [3:0]   prefix_x;
    logic [3:0]   prefix_y;
    logic [2:0]   suffix_x;
    logic [2:0]   suffix_y;
    logic [5:0]   sb;
    logic [3:0]   n;
    logic         infer_dc;
    logic [63:0]  csbf;
    logic [15:0]  sig;
    logic [15:0]  g1;
    logic         g2;
    logic [4:0]   cursor;
    logic [3:0]   g1_count;
    logic         g1_any;
    logic [3:0]   last_g1;
    logic [1:0]   c1;
    logic [1:0]   ctx_set;
    logic         previous_c1_zero;
    logic         first_sb;
    logic [15:0]  sign_stream;
    logic [4:0]   sign_index;
    logic         sign_hidden;
    logic [3:0]   first_sig;
    logic [4:0]   num_sig;
    logic [2:0]   rice;
    logic [4:0]   prefix_u;
    logic [4:0]   suffix_bits;
    logic [19:0]  suffix_value;
    logic         parity;
    logic [15:0]  base_level;
    logic [1:0]   res_return;

    logic         ds_valid;
    logic [2:0]   ds_kind;
    logic [7:0]   ds_index;
    logic [31:0]  ds_data;
    logic         dw_valid;
    logic [8:0]   dw_group;
    logic [255:0] dw_data;
    logic [15:0]  dw_mask;
  } parse_t;

  parse_t cur;
  parse_t nxt;

  // descriptor fields
  logic [1:0]  desc_program;
  logic [1:0]  slice_type;
  logic [5:0]  slice_qp;
  logic [4:0]  slice_cb_offset;
  logic [4:0]  slice_cr_offset;
  logic        dependent;
  logic [11:0] slice_address;
  logic        sao_luma;
  logic        sao_chroma;
  logic        cabac_init;
  logic [2:0]  max_merge;
  logic [3:0]  num_ref_l0;
  logic [3:0]  num_ref_l1;
  logic        mvd_l1_zero;
  logic [12:0] pic_width;
  logic [11:0] pic_height;
  logic [2:0]  log2_min_cb;
  logic [2:0]  log2_min_tb;
  logic [2:0]  log2_max_tb;
  logic [2:0]  depth_inter;
  logic [2:0]  depth_intra;
  logic        amp;
  logic        sign_hiding;
  logic        qp_delta_enabled;
  logic [2:0]  log2_qg;
  logic        ts_enabled;
  logic        bypass_enabled;
  logic        wpp;
  logic [4:0]  pps_cb_offset;
  logic [4:0]  pps_cr_offset;
  logic [6:0]  width_ctbs;
  logic [1:0]  init_type;

  assign desc_program = cur.desc[1:0];
  assign slice_type = cur.desc[4:3];
  assign slice_qp = cur.desc[10:5];
  assign slice_cb_offset = cur.desc[15:11];
  assign slice_cr_offset = cur.desc[20:16];
  assign dependent = cur.desc[21];
  assign slice_address = cur.desc[33:22];
  assign sao_luma = cur.desc[34];
  assign sao_chroma = cur.desc[35];
  assign cabac_init = cur.desc[36];
  assign max_merge = cur.desc[39:37];
  assign num_ref_l0 = cur.desc[43:40];
  assign num_ref_l1 = cur.desc[47:44];
  assign mvd_l1_zero = cur.desc[48];
  assign pic_width = cur.desc[72:60];
  assign pic_height = cur.desc[84:73];
  assign log2_min_cb = {1'b0, cur.desc[86:85]} + 3'd3;
  assign log2_min_tb = {1'b0, cur.desc[88:87]} + 3'd2;
  assign log2_max_tb = {1'b0, cur.desc[90:89]} + 3'd2;
  assign depth_inter = cur.desc[93:91];
  assign depth_intra = cur.desc[96:94];
  assign amp = cur.desc[97];
  assign sign_hiding = cur.desc[98];
  assign qp_delta_enabled = cur.desc[99];
  assign log2_qg = qp_delta_enabled ? 3'd6 - {1'b0, cur.desc[101:100]} : 3'd6;
  assign ts_enabled = cur.desc[102];
  assign bypass_enabled = cur.desc[103];
  assign wpp = cur.desc[104];
  assign pps_cb_offset = cur.desc[109:105];
  assign pps_cr_offset = cur.desc[114:110];
  assign width_ctbs = 7'((pic_width + 13'd63) >> 6);

  always_comb begin
    case (slice_type)
      2'd2: init_type = 2'd0;
      2'd1: init_type = cabac_init ? 2'd2 : 2'd1;
      default: init_type = cabac_init ? 2'd1 : 2'd2;
    endcase
  end

  // scan tables
  function automatic logic [5:0] diagonal_8x8(input logic [5:0] index);
    case (index)
      6'd0: diagonal_8x8 = {3'd0, 3'd0};
      6'd1: diagonal_8x8 = {3'd1, 3'd0};
      6'd2: diagonal_8x8 = {3'd0, 3'd1};
      6'd3: diagonal_8x8 = {3'd2, 3'd0};
      6'd4: diagonal_8x8 = {3'd1, 3'd1};
      6'd5: diagonal_8x8 = {3'd0, 3'd2};
      6'd6: diagonal_8x8 = {3'd3, 3'd0};
      6'd7: diagonal_8x8 = {3'd2, 3'd1};
      6'd8: diagonal_8x8 = {3'd1, 3'd2};
      6'd9: diagonal_8x8 = {3'd0, 3'd3};
      6'd10: diagonal_8x8 = {3'd4, 3'd0};
      6'd11: diagonal_8x8 = {3'd3, 3'd1};
      6'd12: diagonal_8x8 = {3'd2, 3'd2};
      6'd13: diagonal_8x8 = {3'd1, 3'd3};
      6'd14: diagonal_8x8 = {3'd0, 3'd4};
      6'd15: diagonal_8x8 = {3'd5, 3'd0};
      6'd16: diagonal_8x8 = {3'd4, 3'd1};
      6'd17: diagonal_8x8 = {3'd3, 3'd2};
      6'd18: diagonal_8x8 = {3'd2, 3'd3};
      6'd19: diagonal_8x8 = {3'd1, 3'd4};
      6'd20: diagonal_8x8 = {3'd0, 3'd5};
      6'd21: diagonal_8x8 = {3'd6, 3'd0};
      6'd22: diagonal_8x8 = {3'd5, 3'd1};
      6'd23: diagonal_8x8 = {3'd4, 3'd2};
      6'd24: diagonal_8x8 = {3'd3, 3'd3};
      6'd25: diagonal_8x8 = {3'd2, 3'd4};
      6'd26: diagonal_8x8 = {3'd1, 3'd5};
      6'd27: diagonal_8x8 = {3'd0, 3'd6};
      6'd28: diagonal_8x8 = {3'd7, 3'd0};
      6'd29: diagonal_8x8 = {3'd6, 3'd1};
      6'd30: diagonal_8x8 = {3'd5, 3'd2};
      6'd31: diagonal_8x8 = {3'd4, 3'd3};
      6'd32: diagonal_8x8 = {3'd3, 3'd4};
      6'd33: diagonal_8x8 = {3'd2, 3'd5};
      6'd34: diagonal_8x8 = {3'd1, 3'd6};
      6'd35: diagonal_8x8 = {3'd0, 3'd7};
      6'd36: diagonal_8x8 = {3'd7, 3'd1};
      6'd37: diagonal_8x8 = {3'd6, 3'd2};
      6'd38: diagonal_8x8 = {3'd5, 3'd3};
      6'd39: diagonal_8x8 = {3'd4, 3'd4};
      6'd40: diagonal_8x8 = {3'd3, 3'd5};
      6'd41: diagonal_8x8 = {3'd2, 3'd6};
      6'd42: diagonal_8x8 = {3'd1, 3'd7};
      6'd43: diagonal_8x8 = {3'd7, 3'd2};
      6'd44: diagonal_8x8 = {3'd6, 3'd3};
      6'd45: diagonal_8x8 = {3'd5, 3'd4};
      6'd46: diagonal_8x8 = {3'd4, 3'd5};
      6'd47: diagonal_8x8 = {3'd3, 3'd6};
      6'd48: diagonal_8x8 = {3'd2, 3'd7};
      6'd49: diagonal_8x8 = {3'd7, 3'd3};
      6'd50: diagonal_8x8 = {3'd6, 3'd4};
      6'd51: diagonal_8x8 = {3'd5, 3'd5};
      6'd52: diagonal_8x8 = {3'd4, 3'd6};
      6'd53: diagonal_8x8 = {3'd3, 3'd7};
      6'd54: diagonal_8x8 = {3'd7, 3'd4};
      6'd55: diagonal_8x8 = {3'd6, 3'd5};
      6'd56: diagonal_8x8 = {3'd5, 3'd6};
      6'd57: diagonal_8x8 = {3'd4, 3'd7};
      6'd58: diagonal_8x8 = {3'd7, 3'd5};
      6'd59: diagonal_8x8 = {3'd6, 3'd6};
      6'd60: diagonal_8x8 = {3'd5, 3'd7};
      6'd61: diagonal_8x8 = {3'd7, 3'd6};
      6'd62: diagonal_8x8 = {3'd6, 3'd7};
      6'd63: diagonal_8x8 = {3'd7, 3'd7};
      default: diagonal_8x8 = 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] diagonal_8x8_index(input logic [2:0] x, input logic [2:0] y);
    case ({y, x})
      6'd0: diagonal_8x8_index = 6'd0;
      6'd1: diagonal_8x8_index = 6'd2;
      6'd2: diagonal_8x8_index = 6'd5;
      6'd3: diagonal_8x8_index = 6'd9;
      6'd4: diagonal_8x8_index = 6'd14;
      6'd5: diagonal_8x8_index = 6'd20;
      6'd6: diagonal_8x8_index = 6'd27;
      6'd7: diagonal_8x8_index = 6'd35;
      6'd8: diagonal_8x8_index = 6'd1;
      6'd9: diagonal_8x8_index = 6'd4;
      6'd10: diagonal_8x8_index = 6'd8;
      6'd11: diagonal_8x8_index = 6'd13;
      6'd12: diagonal_8x8_index = 6'd19;
      6'd13: diagonal_8x8_index = 6'd26;
      6'd14: diagonal_8x8_index = 6'd34;
      6'd15: diagonal_8x8_index = 6'd42;
      6'd16: diagonal_8x8_index = 6'd3;
      6'd17: diagonal_8x8_index = 6'd7;
      6'd18: diagonal_8x8_index = 6'd12;
      6'd19: diagonal_8x8_index = 6'd18;
      6'd20: diagonal_8x8_index = 6'd25;
      6'd21: diagonal_8x8_index = 6'd33;
      6'd22: diagonal_8x8_index = 6'd41;
      6'd23: diagonal_8x8_index = 6'd48;
      6'd24: diagonal_8x8_index = 6'd6;
      6'd25: diagonal_8x8_index = 6'd11;
      6'd26: diagonal_8x8_index = 6'd17;
      6'd27: diagonal_8x8_index = 6'd24;
      6'd28: diagonal_8x8_index = 6'd32;
      6'd29: diagonal_8x8_index = 6'd40;
      6'd30: diagonal_8x8_index = 6'd47;
      6'd31: diagonal_8x8_index = 6'd53;
      6'd32: diagonal_8x8_index = 6'd10;
      6'd33: diagonal_8x8_index = 6'd16;
      6'd34: diagonal_8x8_index = 6'd23;
      6'd35: diagonal_8x8_index = 6'd31;
      6'd36: diagonal_8x8_index = 6'd39;
      6'd37: diagonal_8x8_index = 6'd46;
      6'd38: diagonal_8x8_index = 6'd52;
      6'd39: diagonal_8x8_index = 6'd57;
      6'd40: diagonal_8x8_index = 6'd15;
      6'd41: diagonal_8x8_index = 6'd22;
      6'd42: diagonal_8x8_index = 6'd30;
      6'd43: diagonal_8x8_index = 6'd38;
      6'd44: diagonal_8x8_index = 6'd45;
      6'd45: diagonal_8x8_index = 6'd51;
      6'd46: diagonal_8x8_index = 6'd56;
      6'd47: diagonal_8x8_index = 6'd60;
      6'd48: diagonal_8x8_index = 6'd21;
      6'd49: diagonal_8x8_index = 6'd29;
      6'd50: diagonal_8x8_index = 6'd37;
      6'd51: diagonal_8x8_index = 6'd44;
      6'd52: diagonal_8x8_index = 6'd50;
      6'd53: diagonal_8x8_index = 6'd55;
      6'd54: diagonal_8x8_index = 6'd59;
      6'd55: diagonal_8x8_index = 6'd62;
      6'd56: diagonal_8x8_index = 6'd28;
      6'd57: diagonal_8x8_index = 6'd36;
      6'd58: diagonal_8x8_index = 6'd43;
      6'd59: diagonal_8x8_index = 6'd49;
      6'd60: diagonal_8x8_index = 6'd54;
      6'd61: diagonal_8x8_index = 6'd58;
      6'd62: diagonal_8x8_index = 6'd61;
      6'd63: diagonal_8x8_index = 6'd63;
      default: diagonal_8x8_index = 6'd0;
    endcase
  endfunction
  function automatic logic [3:0] diagonal_4x4(input logic [3:0] index);
    case (index)
      4'd0: diagonal_4x4 = {2'd0, 2'd0};
      4'd1: diagonal_4x4 = {2'd1, 2'd0};
      4'd2: diagonal_4x4 = {2'd0, 2'd1};
      4'd3: diagonal_4x4 = {2'd2, 2'd0};
      4'd4: diagonal_4x4 = {2'd1, 2'd1};
      4'd5: diagonal_4x4 = {2'd0, 2'd2};
      4'd6: diagonal_4x4 = {2'd3, 2'd0};
      4'd7: diagonal_4x4 = {2'd2, 2'd1};
      4'd8: diagonal_4x4 = {2'd1, 2'd2};
      4'd9: diagonal_4x4 = {2'd0, 2'd3};
      4'd10: diagonal_4x4 = {2'd3, 2'd1};
      4'd11: diagonal_4x4 = {2'd2, 2'd2};
      4'd12: diagonal_4x4 = {2'd1, 2'd3};
      4'd13: diagonal_4x4 = {2'd3, 2'd2};
      4'd14: diagonal_4x4 = {2'd2, 2'd3};
      default: diagonal_4x4 = {2'd3, 2'd3};
    endcase
  endfunction

  // position {y, x} of scan index within a 4x4 group
  function automatic logic [3:0] group_position(input logic [1:0] scan, input logic [3:0] index);
    case (scan)
      2'd1: group_position = index;
      2'd2: group_position = {index[1:0], index[3:2]};
      default: group_position = diagonal_4x4(index);
    endcase
  endfunction

  function automatic logic [3:0] group_index(input logic [1:0] scan, input logic [1:0] x, input logic [1:0] y);
    logic [3:0] result;
    result = 4'd0;
    case (scan)
      2'd1: result = {y, x};
      2'd2: result = {x, y};
      default: begin
        for (int k = 0; k < 16; k++) begin
          if (diagonal_4x4(4'(k)) == {y, x}) begin
            result = 4'(k);
          end
        end
      end
    endcase
    return result;
  endfunction

  // sub-block position {y, x} (3 bits each) for a grid of 1 << grid_log2 sub-blocks a side
  function automatic logic [5:0] block_position(input logic [1:0] scan, input logic [1:0] grid_log2, input logic [5:0] index);
    logic [3:0] inner;
    logic [5:0] result;
    result = 6'd0;
    case (grid_log2)
      2'd0: result = 6'd0;
      2'd1: begin
        case (scan)
          2'd1: result = {2'd0, index[1], 2'd0, index[0]};
          2'd2: result = {2'd0, index[0], 2'd0, index[1]};
          default: begin
            case (index[1:0])
              2'd0: result = {3'd0, 3'd0};
              2'd1: result = {3'd1, 3'd0};
              2'd2: result = {3'd0, 3'd1};
              default: result = {3'd1, 3'd1};
            endcase
          end
        endcase
      end
      2'd2: begin
        inner = diagonal_4x4(index[3:0]);
        result = {1'b0, inner[3:2], 1'b0, inner[1:0]};
      end
      default: result = diagonal_8x8(index);
    endcase
    return result;
  endfunction

  function automatic logic [5:0] block_index(input logic [1:0] scan, input logic [1:0] grid_log2, input logic [2:0] x, input logic [2:0] y);
    logic [5:0] result;
    result = 6'd0;
    case (grid_log2)
      2'd0: result = 6'd0;
      2'd1: begin
        case (scan)
          2'd1: result = {4'd0, y[0], x[0]};
          2'd2: result = {4'd0, x[0], y[0]};
          default: begin
            case ({y[0], x[0]})
              2'b00: result = 6'd0;
              2'b10: result = 6'd1;
              2'b01: result = 6'd2;
              default: result = 6'd3;
            endcase
          end
        endcase
      end
      2'd2: result = {2'd0, group_index(2'd0, x[1:0], y[1:0])};
      default: result = diagonal_8x8_index(x, y);
    endcase
    return result;
  endfunction

  // intra mode functions
  function automatic logic [17:0] mpm_list(input logic [5:0] candidate_a, input logic [5:0] candidate_b);
    logic [5:0] c0;
    logic [5:0] c1;
    logic [5:0] c2;
    if (candidate_a == candidate_b) begin
      if (candidate_a < 6'd2) begin
        c0 = MODE_PLANAR;
        c1 = MODE_DC;
        c2 = MODE_VERTICAL;
      end else begin
        c0 = candidate_a;
        c1 = 6'd2 + 6'((7'(candidate_a) + 7'd29) % 7'd32);
        c2 = 6'd2 + 6'((7'(candidate_a) - 7'd2 + 7'd1) % 7'd32);
      end
    end else begin
      c0 = candidate_a;
      c1 = candidate_b;
      if ((candidate_a != MODE_PLANAR) && (candidate_b != MODE_PLANAR)) begin
        c2 = MODE_PLANAR;
      end else if ((candidate_a != MODE_DC) && (candidate_b != MODE_DC)) begin
        c2 = MODE_DC;
      end else begin
        c2 = MODE_VERTICAL;
      end
    end
    return {c2, c1, c0};
  endfunction

  function automatic logic [17:0] sorted_list(input logic [17:0] list);
    logic [5:0] a;
    logic [5:0] b;
    logic [5:0] c;
    logic [5:0] t;
    a = list[5:0];
    b = list[11:6];
    c = list[17:12];
    if (a > b) begin
      t = a;
      a = b;
      b = t;
    end
    if (a > c) begin
      t = a;
      a = c;
      c = t;
    end
    if (b > c) begin
      t = b;
      b = c;
      c = t;
    end
    return {c, b, a};
  endfunction

  function automatic logic [5:0] remaining_mode(input logic [17:0] sorted, input logic [4:0] remainder);
    logic [5:0] mode;
    mode = {1'b0, remainder};
    if (mode >= sorted[5:0]) begin
      mode = mode + 6'd1;
    end
    if (mode >= sorted[11:6]) begin
      mode = mode + 6'd1;
    end
    if (mode >= sorted[17:12]) begin
      mode = mode + 6'd1;
    end
    return mode;
  endfunction

  function automatic logic [5:0] chroma_mode(input logic [2:0] choice, input logic [5:0] luma);
    logic [5:0] mode;
    case (choice)
      3'd0: mode = MODE_PLANAR;
      3'd1: mode = MODE_VERTICAL;
      3'd2: mode = MODE_HORIZONTAL;
      3'd3: mode = MODE_DC;
      default: mode = luma;
    endcase
    if ((choice != 3'd4) && (mode == luma)) begin
      mode = MODE_ANGULAR_34;
    end
    return mode;
  endfunction

  function automatic logic [1:0] mode_scan(input logic [5:0] mode);
    if ((mode >= 6'd6) && (mode <= 6'd14)) begin
      return 2'd2;
    end else if ((mode >= 6'd22) && (mode <= 6'd30)) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // sig_coeff_flag context increment
  function automatic logic [5:0] sig_increment(input logic [2:0] log2_size, input logic [1:0] component, input logic [1:0] scan,
                                               input logic [4:0] x, input logic [4:0] y, input logic [1:0] neighbours);
    logic [5:0] sig;
    logic [1:0] xp;
    logic [1:0] yp;
    xp = x[1:0];
    yp = y[1:0];
    sig = 6'd0;
    if (log2_size == 3'd2) begin
      case ({y[1:0], x[1:0]})
        4'd0: sig = 6'd0;
        4'd1: sig = 6'd1;
        4'd2: sig = 6'd4;
        4'd3: sig = 6'd5;
        4'd4: sig = 6'd2;
        4'd5: sig = 6'd3;
        4'd6: sig = 6'd4;
        4'd7: sig = 6'd5;
        4'd8: sig = 6'd6;
        4'd9: sig = 6'd6;
        4'd10: sig = 6'd8;
        4'd11: sig = 6'd8;
        4'd12: sig = 6'd7;
        4'd13: sig = 6'd7;
        default: sig = 6'd8;
      endcase
    end else if ((x == 5'd0) && (y == 5'd0)) begin
      sig = 6'd0;
    end else begin
      case (neighbours)
        2'd0: sig = ({1'b0, xp} + {1'b0, yp} == 3'd0) ? 6'd2 : (({1'b0, xp} + {1'b0, yp} < 3'd3) ? 6'd1 : 6'd0);
        2'd1: sig = (yp == 2'd0) ? 6'd2 : ((yp == 2'd1) ? 6'd1 : 6'd0);
        2'd2: sig = (xp == 2'd0) ? 6'd2 : ((xp == 2'd1) ? 6'd1 : 6'd0);
        default: sig = 6'd2;
      endcase
      if (component == 2'd0) begin
        if ((x[4:2] != 3'd0) || (y[4:2] != 3'd0)) begin
          sig = sig + 6'd3;
        end
        if (log2_size == 3'd3) begin
          sig = sig + ((scan == 2'd0) ? 6'd9 : 6'd15);
        end else begin
          sig = sig + 6'd21;
        end
      end else begin
        if (log2_size == 3'd3) begin
          sig = sig + 6'd9;
        end else begin
          sig = sig + 6'd12;
        end
      end
    end
    if (component != 2'd0) begin
      sig = sig + 6'd27;
    end
    return sig;
  endfunction

  // highest set bit below a limit, valid flag in bit 4
  function automatic logic [4:0] highest_below(input logic [15:0] bits, input logic [4:0] limit);
    logic [4:0] result;
    result = 5'd0;
    for (int k = 0; k < 16; k++) begin
      if (bits[k] && (5'(k) < limit)) begin
        result = {1'b1, 4'(k)};
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] result;
    result = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (bits[k]) begin
        result = 4'(k);
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] result;
    result = 5'd0;
    for (int k = 0; k < 16; k++) begin
      result = result + {4'd0, bits[k]};
    end
    return result;
  endfunction

  function automatic logic [6:0] node_index(input logic [1:0] level, input logic [2:0] x8, input logic [2:0] y8);
    logic [2:0] x;
    logic [2:0] y;
    x = x8 >> (2'd3 - level);
    y = y8 >> (2'd3 - level);
    case (level)
      2'd0: return 7'd0;
      2'd1: return 7'd1 + {5'd0, y[0], x[0]};
      2'd2: return 7'd5 + {3'd0, y[1:0], x[1:0]};
      default: return 7'd21 + {1'b0, y, x};
    endcase
  endfunction

  function automatic logic [7:0] span_mask8(input logic [2:0] start, input logic [3:0] size);
    logic [7:0] result;
    for (int k = 0; k < 8; k++) begin
      result[k] = (4'(k) >= {1'b0, start}) && (4'(k) < {1'b0, start} + size);
    end
    return result;
  endfunction

  function automatic logic [15:0] span_mask16(input logic [3:0] start, input logic [4:0] size);
    logic [15:0] result;
    for (int k = 0; k < 16; k++) begin
      result[k] = (5'(k) >= {1'b0, start}) && (5'(k) < {1'b0, start} + size);
    end
    return result;
  endfunction

  function automatic logic [7:0] last_increment(input logic [2:0] log2_size, input logic [1:0] component, input logic [4:0] bin_index);
    logic [4:0] offset;
    logic [2:0] shift;
    if (component == 2'd0) begin
      offset = 5'd3 * {2'd0, 3'(log2_size - 3'd2)} + {2'd0, 3'(log2_size - 3'd1) >> 2};
      shift = (log2_size + 3'd1) >> 2;
    end else begin
      offset = 5'd15;
      shift = log2_size - 3'd2;
    end
    return {3'd0, offset + (bin_index >> shift)};
  endfunction

  function automatic logic [4:0] last_position(input logic [3:0] prefix, input logic [2:0] suffix);
    if (prefix <= 4'd3) begin
      return {1'b0, prefix};
    end
    return 5'((5'd1 << (prefix[3:1] - 3'd1)) * (5'd2 + {4'd0, prefix[0]}) + {2'd0, suffix});
  endfunction

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] index;
    logic [2:0] count;
    logic       unary;
    logic       token;
    logic       end_full;
    logic       end_stop;
  } op_t;

  function automatic op_t regular_op(input logic [7:0] index, input logic token);
    op_t op;
    op.kind = OP_REGULAR;
    op.index = index;
    op.count = 3'd1;
    op.unary = 1'b0;
    op.token = token;
    op.end_full = 1'b0;
    op.end_stop = 1'b0;
    return op;
  endfunction

  function automatic op_t bypass_op(input logic [2:0] count, input logic unary, input logic token,
                                    input logic end_full, input logic end_stop);
    op_t op;
    op.kind = OP_BYPASS;
    op.index = 8'd0;
    op.count = count;
    op.unary = unary;
    op.token = token;
    op.end_full = end_full;
    op.end_stop = end_stop;
    return op;
  endfunction

  function automatic logic [2:0] chunk(input logic [2:0] room, input logic [4:0] left);
    return (left < {2'd0, room}) ? left[2:0] : room;
  endfunction

  // decode stage
  logic        op_pending;
  logic        op_idle;
  op_t         op_q;
  logic [6:0]  op_state;
  logic [31:0] op_row;
  logic        result_bin;
  logic [3:0]  result_value;
  logic [2:0]  result_taken;
  logic [2:0]  accumulated_count;

  logic        engine_fire;
  logic        engine_start_fire;
  logic        engine_bin;
  logic        engine_bits_ok;
  logic [8:0]  engine_excess;
  logic [3:0]  engine_quarter;
  logic [3:0]  engine_value;
  logic [2:0]  engine_taken;
  logic        engine_run_ones;
  logic [6:0]  engine_state;
  logic        engine_start;
  logic        start_due;
  logic        engine_flush;
  logic        general_flush;
  logic        general_start;
  logic        engine_rearm;
  logic        engine_flush_done;

  // token queue
  logic [2:0]  queue_count;
  logic        queue_space;
  logic        push_s;
  logic [23:0] push_s_word;
  logic        push_s_second;
  logic [23:0] push_s_second_word;


  // context set ports
  logic        issue;
  op_t         issue_op;
  logic [6:0]  read_state;
  logic [6:0]  read_state_other;
  logic [1:0][7:0] read_index;
  logic [1:0]  read_ready;
  logic        read_select;
  logic        read_hit;
  logic        op_ready;
  logic [1:0][7:0] fire_pair;
  logic [1:0]  fire_pair_known;
  logic [1:0][7:0] predict_pair [2];
  logic [1:0]  predict_known [2];
  logic [1:0][7:0] idle_pair;
  logic [1:0]  idle_known;
  // The first read port takes the waiting bin's index or the first read-ahead index from a
  // register of its own, so that the array select starts at a flop.
  logic [7:0]  context_index;
  logic        waiting_next;
  logic [1:0][7:0] read_index_next;
  logic [1:0]  read_ready_next;
  logic        init_valid;
  logic [3:0]  init_group;
  logic [111:0] init_states;
  logic [111:0] init_table;
  logic        init_request;
  logic        restore_valid;
  logic [2:0]  restore_word;
  logic [4:0]  save_ahead;
  logic [255:0] save_q;
  logic [255:0] save_data;

  // context memory
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic        desc_accept;

  // parse position functions
  logic [2:0]  x8;
  logic [2:0]  y8;
  logic [2:0]  node_log2;
  logic        avail_left;
  logic        avail_above;
  logic [2:0]  cu_x8;
  logic [2:0]  cu_y8;
  logic [2:0]  cu_log2;
  logic [3:0]  cu_span8;
  logic [3:0]  tx4;
  logic [3:0]  ty4;
  logic [2:0]  t_log2;
  logic [2:0]  t_depth;
  logic        intra_split;
  logic [4:0]  pb_span;
  logic [3:0]  pb_x4;
  logic [3:0]  pb_y4;
  logic [5:0]  candidate_a;
  logic [5:0]  candidate_b;
  logic [17:0] candidates;
  logic [17:0] mpm_candidates;
  logic [17:0] mpm_sorted;
  logic [1:0]  grid_log2;
  logic [5:0]  block_xy;
  logic [2:0]  xs;
  logic [2:0]  ys;
  logic [5:0]  qp_y;
  logic [5:0]  qp_previous;
  logic [1:0]  seg_action;
  logic [5:0]  start_x;
  logic [5:0]  start_y;
  logic [11:0] locate_remainder;
  logic [2:0]  locate_shift;
  logic [12:0] locate_divisor;
  logic [3:0]  position_current;
  logic [3:0]  position_next;
  op_t         sig_op_current;
  op_t         sig_op_next;
  logic [1:0]  ctx_set_start;
  logic [1:0]  c1_after_zero;
  logic [4:0]  next_g1;
  logic        sign_hidden_now;
  logic [4:0]  sign_total;
  logic        cb_coded;
  logic        cr_coded;
  logic [1:0]  skip_increment;
  logic [5:0]  block_xy_previous;
  logic [2:0]  xs_previous;
  logic [2:0]  ys_previous;
  logic        right_previous;
  logic        below_previous;
  logic [15:0] raster_mask;
  logic [3:0]  last_significant;
  logic        chroma_any;
  logic [1:0]  pb_index;
  logic        right;
  logic        below;
  // the quadtree node after a coding unit, with the depths and skip flags that the unit writes
  logic [1:0]  level_following;
  logic [7:0]  split_following;
  logic        following_visit;
  logic        tu_last;
  logic        following_coded;
  logic [7:0]  following_first;
  parse_t      settled;
  parse_t      fire_next [2];
  logic [1:0]  fire_issue;
  op_t         fire_op [2];

  assign x8 = {cur.z[4], cur.z[2], cur.z[0]};
  assign y8 = {cur.z[5], cur.z[3], cur.z[1]};
  assign node_log2 = 3'd6 - {1'b0, cur.level};
  assign avail_left = (x8 != 3'd0) || cur.left_ctb;
  assign avail_above = (y8 != 3'd0) || cur.above_ctb;
  assign cu_x8 = {cur.cu_z[4], cur.cu_z[2], cur.cu_z[0]};
  assign cu_y8 = {cur.cu_z[5], cur.cu_z[3], cur.cu_z[1]};
  assign cu_log2 = 3'd6 - {1'b0, cur.cu_level};
  assign cu_span8 = 4'd8 >> cur.cu_level;
  assign tx4 = {cur.tz[6], cur.tz[4], cur.tz[2], cur.tz[0]};
  assign ty4 = {cur.tz[7], cur.tz[5], cur.tz[3], cur.tz[1]};
  assign t_log2 = 3'd6 - cur.tl;
  assign t_depth = cur.tl - {1'b0, cur.cu_level};
  assign intra_split = cur.cu_intra && (cur.cu_part == PART_NXN);
  assign pb_span = (5'd16 >> cur.cu_level) >> (intra_split ? 1 : 0);
  assign pb_x4 = {cu_x8, 1'b0} + ((intra_split && cur.pb[0]) ? pb_span[3:0] : 4'd0);
  assign pb_y4 = {cu_y8, 1'b0} + ((intra_split && cur.pb[1]) ? pb_span[3:0] : 4'd0);
  assign candidate_a = ((pb_x4 != 4'd0) || cur.left_ctb) ? cur.left_mode[pb_y4] : MODE_DC;
  assign candidate_b = (pb_y4 != 4'd0) ? cur.above_mode[pb_x4] : MODE_DC;
  assign candidates = mpm_list(candidate_a, candidate_b);
  assign grid_log2 = 2'(cur.rlog2 - 3'd2);
  assign block_xy = block_position(cur.rscan, grid_log2, cur.sb);
  assign xs = block_xy[2:0];
  assign ys = block_xy[5:3];
  assign block_xy_previous = block_position(cur.rscan, grid_log2, cur.sb - 6'd1);
  assign xs_previous = block_xy_previous[2:0];
  assign ys_previous = block_xy_previous[5:3];

  // significant positions of the group in raster order
  always_comb begin
    raster_mask = 16'd0;
    for (int k = 0; k < 16; k++) begin
      raster_mask[group_position(cur.rscan, 4'(k))] = cur.sig[k];
    end
  end

  assign qp_previous = cur.first_qg ? slice_qp : cur.last_qp;

  // split_transform_flag of the CU's root is coded
  logic tree_coded;

  assign tree_coded = (cu_log2 <= log2_max_tb) && (cu_log2 > log2_min_tb) && !intra_split &&
                      ((cur.cu_intra ? depth_intra : depth_inter) != 3'd0);

  // reference indices of the list in parse, and whether the prediction unit uses it
  logic [3:0] reference_count;
  logic       list_coded;

  assign reference_count = cur.list ? num_ref_l1 : num_ref_l0;
  assign list_coded = cur.list ? (cur.inter_dir != PRED_L0) : (cur.inter_dir != PRED_L1);

  always_comb begin
    logic signed [7:0] sum;
    sum = 8'(signed'({2'b00, cur.qp_pred})) + 8'(signed'(cur.qp_delta));
    if (sum < 8'sd0) begin
      sum = sum + 8'sd52;
    end else if (sum >= 8'sd52) begin
      sum = sum - 8'sd52;
    end
    qp_y = sum[5:0];
  end

  // context action of a new segment
  always_comb begin
    start_x = cur.ctb_x;
    start_y = cur.ctb_y;
    if (!dependent) begin
      seg_action = CTX_ACT_INIT;
    end else if (wpp && (start_x == 6'd0)) begin
      if ((width_ctbs > 7'd1) && (start_y != 6'd0) &&
          ({1'b0, slice_address} + 13'd1 >= {6'd0, width_ctbs} + {1'b0, cur.program_slice_addr[desc_program]})) begin
        seg_action = CTX_ACT_WPP;
      end else begin
        seg_action = CTX_ACT_INIT;
      end
    end else begin
      seg_action = CTX_ACT_SAVED;
    end
  end

  // group and tree node values
  always_comb begin
    logic [2:0] cbf_depth;
    logic [2:0] grid_max;

    last_significant = 4'(highest_below(cur.sig, 5'd16));
    cbf_depth = (t_log2 == 3'd2) ? t_depth - 3'd1 : t_depth;
    chroma_any = cur.cbf_cb[cbf_depth] || cur.cbf_cr[cbf_depth];
    grid_max = 3'((4'd1 << grid_log2) - 4'd1);
    right = (xs < grid_max) && cur.csbf[{ys, 3'(xs + 3'd1)}];
    right_previous = (xs_previous < grid_max) && cur.csbf[{ys_previous, 3'(xs_previous + 3'd1)}];
    below_previous = (ys_previous < grid_max) && cur.csbf[{3'(ys_previous + 3'd1), xs_previous}];
    below = (ys < grid_max) && cur.csbf[{3'(ys + 3'd1), xs}];
    position_current = group_position(cur.rscan, cur.n);
    position_next = group_position(cur.rscan, cur.n - 4'd1);
    sig_op_current = regular_op(8'(CTX_SIG) + {2'd0, sig_increment(cur.rlog2, cur.rcidx, cur.rscan,
                                {xs, position_current[1:0]}, {ys, position_current[3:2]}, {below, right})}, 1'b0);
    sig_op_next = regular_op(8'(CTX_SIG) + {2'd0, sig_increment(cur.rlog2, cur.rcidx, cur.rscan,
                             {xs, position_next[1:0]}, {ys, position_next[3:2]}, {below, right})}, 1'b0);
    ctx_set_start = (((cur.sb == 6'd0) || (cur.rcidx != 2'd0)) ? 2'd0 : 2'd2) +
                    {1'b0, !cur.first_sb && cur.previous_c1_zero};
    c1_after_zero = ((cur.c1 == 2'd0) || (cur.c1 == 2'd3)) ? cur.c1 : cur.c1 + 2'd1;
    next_g1 = highest_below(cur.sig, {1'b0, cur.n});
    sign_hidden_now = sign_hiding && !cur.cu_bypass && ((last_significant - cur.first_sig) > 4'd3);
    sign_total = count_ones(cur.sig) - {4'd0, sign_hidden_now};
    cb_coded = (t_log2 > 3'd2) && ((t_depth == 3'd0) || cur.cbf_cb[t_depth - 3'd1]);
    skip_increment = {1'b0, avail_left && cur.left_skip[y8]} + {1'b0, avail_above && cur.above_skip[x8]};
    cr_coded = (t_log2 > 3'd2) && ((t_depth == 3'd0) || cur.cbf_cr[t_depth - 3'd1]);
    pb_index = intra_split ? {(ty4 - {cu_y8, 1'b0}) >= pb_span[3:0], (tx4 - {cu_x8, 1'b0}) >= pb_span[3:0]} : 2'd0;
  end

  // parser state after the output handshakes
  always_comb begin
    settled = cur;
    if (ds_ready) begin
      settled.ds_valid = 1'b0;
    end
    if (dw_ready) begin
      settled.dw_valid = 1'b0;
    end
  end

  always_comb begin
    logic [4:0]  highest;
    logic [4:0]  second;
    logic        third_valid;
    logic [3:0]  second_base;
    logic [3:0]  second_threshold;
    logic [2:0]  room;
    logic [6:0]  z_next;
    logic [8:0]  tz_next;
    logic [8:0]  cu_end4;
    logic [1:0]  increment;
    logic [4:0]  ones;
    logic        stopped;
    logic [3:0]  base;
    logic [3:0]  threshold;
    logic [15:0] absolute;
    logic        negative;
    logic        parity_next;
    logic [3:0]  position;
    logic [3:0]  chroma_x4;
    logic [3:0]  chroma_y4;
    logic        flag_cb;
    logic        flag_cr;
    logic [2:0]  log2_chroma;
    logic        do_tu_luma;
    logic        do_group_end;
    logic [2:0]  cu_log2_now;
    logic        visit_from_node;
    logic        parent_cb;
    logic        parent_cr;
    logic        do_cu_part;
    logic        do_cu_token;
    logic        do_pu_next;
    logic        do_merge_index;
    logic        intra_now;
    logic        do_intra_set;
    logic        do_cqt_apply;
    logic [5:0]  mode_now;
    logic        split_now;
    logic        do_sb_next;
    logic        do_tt_node;
    logic        do_tt_advance;
    logic        do_tt_visit;
    logic [2:0]  visit_tl;
    logic [2:0]  visit_depth;
    logic        tsplit_now;
    logic        cb_now;
    logic        cr_now;
    logic        do_cqt_visit;
    logic [5:0]  visit_z;
    logic [1:0]  visit_level;
    logic [2:0]  visit_x8;
    logic [2:0]  visit_y8;
    logic [2:0]  visit_log2;
    logic [6:0]  visit_size;
    logic        do_tu_begin;
    logic        do_pu_start;
    logic        do_intra_flag;
    logic        cbf_luma_now;
    logic        do_tu_chroma;
    logic        do_res_end;
    logic [1:0]  chroma_step;
    logic        ts_cb_now;
    logic        ts_cr_now;
    logic        do_cu_begin;
    logic        do_cu_skip;
    logic        do_cbf_cb;
    logic        do_cbf_cr;
    logic        start_residual;
    logic        start_chroma;
    logic [2:0]  start_log2;
    logic [1:0]  scan;
    logic [1:0]  num_pu;

    nxt = settled;
    general_flush = 1'b0;
    general_start = 1'b0;
    do_tu_luma = 1'b0;
    do_group_end = 1'b0;
    cu_log2_now = cu_log2;
    visit_from_node = 1'b0;
    parent_cb = 1'b0;
    parent_cr = 1'b0;
    do_cu_part = 1'b0;
    do_cu_token = 1'b0;
    do_pu_next = 1'b0;
    do_merge_index = 1'b0;
    intra_now = cur.cu_intra;
    do_intra_set = 1'b0;
    do_cqt_apply = 1'b0;
    mode_now = MODE_DC;
    split_now = cur.split;
    do_sb_next = 1'b0;
    do_tt_node = 1'b0;
    do_tt_advance = 1'b0;
    do_tt_visit = 1'b0;
    visit_tl = cur.tl;
    visit_depth = 3'd0;
    tsplit_now = cur.tsplit;
    cb_now = cur.cbf_cb[t_depth];
    cr_now = cur.cbf_cr[t_depth];
    do_cqt_visit = 1'b0;
    visit_z = cur.z;
    visit_level = cur.level;
    do_tu_begin = 1'b0;
    do_pu_start = 1'b0;
    do_intra_flag = 1'b0;
    cbf_luma_now = 1'b0;
    do_tu_chroma = 1'b0;
    do_res_end = 1'b0;
    chroma_step = 2'd0;
    ts_cb_now = 1'b0;
    ts_cr_now = 1'b0;
    do_cu_begin = 1'b0;
    do_cu_skip = 1'b0;
    do_cbf_cb = 1'b0;
    do_cbf_cr = 1'b0;
    start_residual = 1'b0;
    start_chroma = 1'b0;
    start_log2 = 3'd2;
    issue = 1'b0;
    issue_op = regular_op(8'd0, 1'b0);
    push_s = 1'b0;
    push_s_word = 24'd0;
    push_s_second = 1'b0;
    push_s_second_word = 24'd0;
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = 6'd0;
    init_request = 1'b0;
    restore_valid = 1'b0;
    restore_word = 3'd0;
    desc_accept = 1'b0;
    locate_remainder = cur.locate_remainder;
    locate_shift = 3'd0;
    locate_divisor = 13'd0;

    room = 3'd4 - accumulated_count;
    ones = 5'(result_taken) - ((result_value[0] == 1'b0) ? 5'd1 : 5'd0);
    stopped = (result_value[0] == 1'b0);
    highest = highest_below(cur.sig, cur.cursor);
    second = highest_below(cur.sig, {1'b0, highest[3:0]});
    third_valid = highest_below(cur.sig, {1'b0, second[3:0]}) >= 5'd16;
    z_next = {1'b0, cur.z} + (7'd1 << (2 * (2'd3 - cur.level)));
    tz_next = {1'b0, cur.tz} + (9'd1 << (2 * (3'd4 - cur.tl)));
    cu_end4 = {1'b0, cur.cu_z, 2'b00} + (9'd256 >> (2 * cur.cu_level));
    num_pu = (cur.cu_part == PART_2NX2N) ? 2'd0 : ((cur.cu_part == PART_NXN) ? 2'd3 : 2'd1);

    if (!op_pending) begin
      case (cur.state)
        // segment end and start
        S_SWITCH: begin
          if (cur.eos_pending) begin
            if (queue_space) begin
              push_s = 1'b1;
              push_s_word = {TOK_EOS, 20'd0};
              nxt.eos_pending = 1'b0;
            end
          end else if (cur.desc_taken && (cur.token_step != 3'd7) && queue_space &&
                       ((cur.token_step != 3'd6) || (cur.locate_step == 2'd3))) begin
            push_s = 1'b1;
            nxt.token_step = cur.token_step + 3'd1;
            if (cur.token_step != 3'd6) begin
              push_s_word = {TOK_DESC, 20'(cur.desc >> (20 * cur.token_step))};
            end else begin
              push_s_word = {TOK_SEG, 16'd0, desc_program, seg_action};
            end
          end

          if (!cur.flushed && engine_flush_done) begin
            nxt.flushed = 1'b1;
          end

          // saved set of the segment that ended, ahead of everything else on the port
          if (cur.save_needed && (cur.save_step != 3'd5)) begin
            ram_ce = 1'b1;
            ram_we = 1'b1;
            ram_addr = {cur.save_program, 1'b0, cur.save_step};
            nxt.save_step = cur.save_step + 3'd1;
          end

          if (!cur.desc_taken) begin
            desc_accept = cur.flushed || engine_flush_done;
            if ((cur.flushed || engine_flush_done) && desc_valid && clk_en) begin
              nxt.desc = desc_data[119:0];
              nxt.desc_taken = 1'b1;
              nxt.token_step = 3'd0;
              nxt.step = 4'd0;
              nxt.load_done = 1'b0;
              nxt.above_step = 2'd0;
              nxt.engine_ready = 1'b0;
              nxt.left_depth = cur.program_depth[desc_data[1:0]];
              nxt.left_skip = cur.program_skip[desc_data[1:0]];
              nxt.left_mode = cur.program_mode[desc_data[1:0]];
              nxt.slice_addr = desc_data[21] ? cur.program_slice_addr[desc_data[1:0]] : desc_data[33:22];
              nxt.last_qp = cur.program_qp[desc_data[1:0]];
              nxt.first_qg = !desc_data[21];
              nxt.ctb_addr = desc_data[33:22];
              nxt.ctb_x = 6'd0;
              nxt.ctb_y = 6'd0;
              nxt.locate_remainder = desc_data[33:22];
              nxt.locate_step = 2'd0;
            end
          end else if (cur.locate_step != 2'd3) begin
            // CTB row and column of the segment address, two quotient bits a cycle
            locate_remainder = cur.locate_remainder;
            for (int i = 0; i < 2; i++) begin
              locate_shift = 3'd5 - {cur.locate_step, 1'b0} - 3'(i);
              locate_divisor = {6'd0, width_ctbs} << locate_shift;
              if ({1'b0, locate_remainder} >= locate_divisor) begin
                locate_remainder = 12'({1'b0, locate_remainder} - locate_divisor);
                nxt.ctb_y[locate_shift] = 1'b1;
              end
            end
            nxt.locate_remainder = locate_remainder;
            nxt.locate_step = cur.locate_step + 2'd1;
            if (cur.locate_step == 2'd2) begin
              nxt.ctb_x = locate_remainder[5:0];
            end
          end else begin
            // restore data lands a cycle after its read
            nxt.restore_due = 1'b0;
            if (cur.restore_due) begin
              restore_valid = 1'b1;
              restore_word = cur.restore_word;
            end
            if (seg_action == CTX_ACT_INIT) begin
              // a group is written only after the words that hold it were saved
              if ((cur.step < 4'd10) && (!cur.save_needed || ({1'b0, cur.save_step} > 4'(({cur.step, 4'd15}) / 8'd36)))) begin
                init_request = 1'b1;
                nxt.step = cur.step + 4'd1;
                nxt.load_done = cur.step == 4'd9;
              end
            end else if (!ram_ce && (cur.step < 4'd5)) begin
              ram_ce = 1'b1;
              ram_addr = {desc_program, {1'b0, cur.step[2:0]} +
                          (((seg_action == CTX_ACT_WPP) || cur.program_in_snapshot[desc_program]) ? 4'd5 : 4'd0)};
              nxt.restore_due = 1'b1;
              nxt.restore_word = cur.step[2:0];
              nxt.step = cur.step + 4'd1;
            end
            if (cur.restore_due && (cur.restore_word == 3'd4)) begin
              nxt.load_done = 1'b1;
            end

            // above line of the first coding tree unit
            if (cur.ctb_y == 6'd0) begin
              nxt.above_depth = 16'd0;
              nxt.above_skip = 8'd0;
              nxt.above_step = 2'd3;
            end else begin
              if (cur.above_step == 2'd1) begin
                nxt.above_depth = 16'(ram_rdata >> {cur.ctb_x[3:0], 4'd0});
              end else if (cur.above_step == 2'd2) begin
                nxt.above_skip = 8'(ram_rdata >> {cur.ctb_x[4:0], 3'd0});
                nxt.above_step = 2'd3;
              end
              if (!ram_ce && ((seg_action == CTX_ACT_INIT) || (cur.step == 4'd5)) && (cur.above_step < 2'd2) &&
                  !((cur.above_step == 2'd1) && cur.restore_due)) begin
                ram_ce = 1'b1;
                ram_addr = (cur.above_step == 2'd0) ? {desc_program, 2'b11, cur.ctb_x[5:4]} : {desc_program, 3'b101, cur.ctb_x[5]};
                nxt.above_step = cur.above_step + 2'd1;
              end
            end

            if ((cur.token_step == 3'd7) && cur.load_done && (cur.above_step == 2'd3) && !cur.eos_pending &&
                cur.flushed && !(cur.save_needed && (cur.save_step != 3'd5))) begin
              nxt.desc_taken = 1'b0;
              nxt.save_needed = 1'b0;
              nxt.above_loaded = 1'b1;
              nxt.state = S_CTU_TAKE;
            end
          end
        end

        // coding tree unit start
        S_CTU_TAKE: begin
          if (engine_start_fire) begin
            nxt.engine_ready = 1'b1;
          end
          if (buf_free[cur.next_buffer] && (!cur.ds_valid || ds_ready) && queue_space &&
              (cur.engine_ready || engine_start_fire)) begin
            nxt.ds_valid = 1'b1;
            nxt.ds_kind = DS_CTB;
            nxt.ds_index = 8'd0;
            nxt.ds_data = {5'd0, {pps_cr_offset[4], pps_cr_offset} + {slice_cr_offset[4], slice_cr_offset},
                           {pps_cb_offset[4], pps_cb_offset} + {slice_cb_offset[4], slice_cb_offset},
                           sign_hiding, cur.ctb_addr, desc_program};
            nxt.buffer = cur.next_buffer;
            nxt.next_buffer = !cur.next_buffer;
            nxt.done[cur.next_buffer] = 7'd0;
            nxt.left_ctb = (cur.ctb_x != 6'd0) && (cur.ctb_addr > cur.slice_addr);
            nxt.above_ctb = (cur.ctb_y != 6'd0) && ({1'b0, cur.ctb_addr} >= {1'b0, cur.slice_addr} + {6'd0, width_ctbs});
            if (wpp && (cur.ctb_x == 6'd0)) begin
              nxt.first_qg = 1'b1;
            end
            push_s = 1'b1;
            push_s_word = {TOK_CTU, 7'd0, cur.next_buffer, cur.ctb_addr};
            nxt.above_mode = {16{MODE_DC}};
            nxt.z = 6'd0;
            nxt.level = 2'd0;
            nxt.step = 4'd0;
            nxt.above_loaded = 1'b0;
            if (cur.above_loaded) begin
              nxt.state = S_SAO_BEGIN;
            end else if (cur.ctb_y != 6'd0) begin
              nxt.state = S_ABOVE_READ;
            end else begin
              nxt.above_depth = 16'd0;
              nxt.above_skip = 8'd0;
              nxt.state = S_SAO_BEGIN;
            end
          end
        end

        S_ABOVE_READ: begin
          nxt.step = cur.step + 4'd1;
          if (cur.step == 4'd0) begin
            ram_ce = 1'b1;
            ram_addr = {desc_program, 2'b11, cur.ctb_x[5:4]};
          end else if (cur.step == 4'd1) begin
            nxt.above_depth = 16'(ram_rdata >> {cur.ctb_x[3:0], 4'd0});
            ram_ce = 1'b1;
            ram_addr = {desc_program, 3'b101, cur.ctb_x[5]};
          end else begin
            nxt.above_skip = 8'(ram_rdata >> {cur.ctb_x[4:0], 3'd0});
            nxt.state = S_SAO_BEGIN;
          end
        end

        // sample adaptive offset syntax
        S_SAO_BEGIN: begin
          nxt.sao_component = 2'd0;
          if (!sao_luma && !sao_chroma) begin
            do_cqt_visit = 1'b1;
          end else if ((cur.ctb_x != 6'd0) && (cur.ctb_addr > cur.slice_addr)) begin
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_SAO_MERGE), 1'b1);
            nxt.state = S_SAO_LEFT_DONE;
          end else if (cur.above_ctb) begin
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_SAO_MERGE), 1'b1);
            nxt.state = S_SAO_UP_DONE;
          end else begin
            nxt.state = S_SAO_COMPONENT;
          end
        end

        S_SAO_LEFT_DONE: begin
          if (result_bin) begin
            do_cqt_visit = 1'b1;
          end else if (cur.above_ctb) begin
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_SAO_MERGE), 1'b1);
            nxt.state = S_SAO_UP_DONE;
          end else begin
            nxt.state = S_SAO_COMPONENT;
          end
        end

        S_SAO_UP_DONE: begin
          nxt.state = result_bin ? S_CQT_VISIT : S_SAO_COMPONENT;
        end

        S_SAO_COMPONENT: begin
          nxt.sao_index = 3'd0;
          nxt.count = 5'd0;
          nxt.sao_nonzero = 4'd0;
          if (cur.sao_component == 2'd3) begin
            do_cqt_visit = 1'b1;
          end else if ((cur.sao_component == 2'd0) ? sao_luma : sao_chroma) begin
            if (cur.sao_component == 2'd2) begin
              nxt.sao_type = cur.sao_chroma_type;
              nxt.state = (cur.sao_chroma_type != 2'd0) ? S_SAO_OFFSET : S_SAO_NEXT;
            end else begin
              issue = 1'b1;
              issue_op = regular_op(8'(CTX_SAO_TYPE), 1'b1);
              nxt.state = S_SAO_TYPE0_DONE;
            end
          end else begin
            nxt.state = S_SAO_NEXT;
          end
        end

        S_SAO_TYPE0_DONE: begin
          if (!result_bin) begin
            nxt.sao_type = 2'd0;
            if (cur.sao_component == 2'd1) begin
              nxt.sao_chroma_type = 2'd0;
            end
            nxt.state = S_SAO_NEXT;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(3'd1, 1'b0, 1'b1, 1'b1, 1'b0);
            nxt.state = S_SAO_TYPE1_DONE;
          end
        end

        S_SAO_TYPE1_DONE: begin
          nxt.sao_type = result_value[0] ? 2'd2 : 2'd1;
          if (cur.sao_component == 2'd1) begin
            nxt.sao_chroma_type = result_value[0] ? 2'd2 : 2'd1;
          end
          nxt.state = S_SAO_OFFSET;
        end

        S_SAO_OFFSET: begin
          issue = 1'b1;
          issue_op = bypass_op(chunk(room, 5'd7 - cur.count), 1'b1, 1'b1,
                               (cur.count + {2'd0, chunk(room, 5'd7 - cur.count)}) == 5'd7, 1'b1);
          nxt.state = S_SAO_OFFSET_DONE;
        end

        S_SAO_OFFSET_DONE: begin
          nxt.count = cur.count + ones;
          if (stopped || (cur.count + ones == 5'd7)) begin
            nxt.sao_nonzero[cur.sao_index[1:0]] = (cur.count + ones) != 5'd0;
            nxt.count = 5'd0;
            nxt.sao_index = cur.sao_index + 3'd1;
          end
          if ((stopped || (cur.count + ones == 5'd7)) && (cur.sao_index == 3'd3)) begin
            nxt.sao_index = 3'd0;
            nxt.state = (cur.sao_type == 2'd1) ? S_SAO_SIGN : S_SAO_BAND;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(chunk(room, 5'd7 - nxt.count), 1'b1, 1'b1,
                                 (nxt.count + {2'd0, chunk(room, 5'd7 - nxt.count)}) == 5'd7, 1'b1);
          end
        end

        S_SAO_SIGN: begin
          if (cur.sao_index == 3'd4) begin
            nxt.count = 5'd0;
            nxt.state = S_SAO_BAND;
          end else if (cur.sao_nonzero[cur.sao_index[1:0]]) begin
            issue = 1'b1;
            issue_op = bypass_op(3'd1, 1'b0, 1'b1, 1'b1, 1'b0);
            nxt.state = S_SAO_SIGN_DONE;
          end else begin
            nxt.sao_index = cur.sao_index + 3'd1;
          end
        end

        S_SAO_SIGN_DONE: begin
          nxt.sao_index = cur.sao_index + 3'd1;
          nxt.state = S_SAO_SIGN;
        end

        // band position for band offset, class for edge offset
        S_SAO_BAND: begin
          if (cur.sao_type == 2'd1) begin
            issue = 1'b1;
            issue_op = bypass_op(chunk(room, 5'd5 - cur.count), 1'b0, 1'b1,
                                 (cur.count + {2'd0, chunk(room, 5'd5 - cur.count)}) == 5'd5, 1'b0);
            nxt.state = S_SAO_BAND_DONE;
          end else if (cur.sao_component != 2'd2) begin
            issue = 1'b1;
            issue_op = bypass_op(3'd2, 1'b0, 1'b1, 1'b1, 1'b0);
            nxt.state = S_SAO_CLASS_DONE;
          end else begin
            nxt.state = S_SAO_NEXT;
          end
        end

        S_SAO_BAND_DONE: begin
          nxt.count = cur.count + {2'd0, result_taken};
          nxt.state = (cur.count + {2'd0, result_taken} == 5'd5) ? S_SAO_NEXT : S_SAO_BAND;
        end

        S_SAO_CLASS_DONE: begin
          nxt.state = S_SAO_NEXT;
        end

        S_SAO_NEXT: begin
          nxt.sao_component = cur.sao_component + 2'd1;
          nxt.state = S_SAO_COMPONENT;
        end

        // coding quadtree
        S_CQT_VISIT: begin
          do_cqt_visit = 1'b1;
        end

        S_CQT_SPLIT_DONE: begin
          nxt.split = result_bin;
          split_now = result_bin;
          do_cqt_apply = 1'b1;
        end

        S_CQT_APPLY: begin
          do_cqt_apply = 1'b1;
        end

        S_CQT_ADVANCE: begin
          if (z_next[6]) begin
            nxt.step = 4'd0;
            nxt.state = S_CTU_END;
          end else begin
            nxt.z = z_next[5:0];
            if (z_next[1:0] != 2'd0) begin
              nxt.level = 2'd3;
            end else if (z_next[3:2] != 2'd0) begin
              nxt.level = 2'd2;
            end else begin
              nxt.level = 2'd1;
            end
            if (({1'b0, cur.ctb_x, 6'd0} + {7'd0, z_next[4], z_next[2], z_next[0], 3'd0} < pic_width) &&
                ({cur.ctb_y, 6'd0} + {6'd0, z_next[5], z_next[3], z_next[1], 3'd0} < pic_height)) begin
              do_cqt_visit = 1'b1;
              visit_z = z_next[5:0];
              visit_level = (z_next[1:0] != 2'd0) ? 2'd3 : ((z_next[3:2] != 2'd0) ? 2'd2 : 2'd1);
            end else begin
              nxt.done[cur.buffer] = cur.done[cur.buffer] + (7'd64 >> (2 * ((z_next[1:0] != 2'd0) ? 2'd3 :
                                                                           ((z_next[3:2] != 2'd0) ? 2'd2 : 2'd1))));
            end
          end
        end

        // coding unit

        S_CU_BYPASS_DONE: begin
          nxt.cu_bypass = result_bin;
          do_cu_skip = 1'b1;
        end

        S_CU_PART1_DONE: begin
          if (cu_log2 == log2_min_cb) begin
            if (result_bin) begin
              nxt.cu_part = PART_2NXN;
              do_pu_start = 1'b1;
            end else if (cu_log2 == 3'd3) begin
              nxt.cu_part = PART_NX2N;
              do_pu_start = 1'b1;
            end else begin
              issue = 1'b1;
              issue_op = regular_op(8'(CTX_PART_MODE + 2), 1'b1);
              nxt.state = S_CU_PART2_DONE;
            end
          end else if (!amp) begin
            nxt.cu_part = result_bin ? PART_2NXN : PART_NX2N;
            do_pu_start = 1'b1;
          end else begin
            nxt.horizontal = result_bin;
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_PART_MODE + 3), 1'b1);
            nxt.state = S_CU_AMP_DONE;
          end
        end

        S_CU_PART2_DONE: begin
          nxt.cu_part = result_bin ? PART_NX2N : PART_NXN;
          do_pu_start = 1'b1;
        end

        S_CU_AMP_DONE: begin
          if (result_bin) begin
            nxt.cu_part = cur.horizontal ? PART_2NXN : PART_NX2N;
            do_pu_start = 1'b1;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(3'd1, 1'b0, 1'b1, 1'b1, 1'b0);
            nxt.state = S_CU_AMP_POSITION_DONE;
          end
        end

        S_CU_AMP_POSITION_DONE: begin
          if (cur.horizontal) begin
            nxt.cu_part = result_value[0] ? PART_2NXND : PART_2NXNU;
          end else begin
            nxt.cu_part = result_value[0] ? PART_NRX2N : PART_NLX2N;
          end
          do_pu_start = 1'b1;
        end

        // intra prediction modes
        S_INTRA_FLAG_DONE: begin
          nxt.pb_flags[cur.pb] = result_bin;
          if (cur.pb == (intra_split ? 2'd3 : 2'd0)) begin
            nxt.pb = 2'd0;
            nxt.state = S_INTRA_MODE;
          end else begin
            nxt.pb = cur.pb + 2'd1;
            do_intra_flag = 1'b1;
          end
        end

        S_INTRA_MODE: begin
          issue = 1'b1;
          nxt.count = 5'd0;
          nxt.value = 5'd0;
          if (cur.pb_flags[cur.pb]) begin
            issue_op = bypass_op(3'd2, 1'b1, 1'b1, 1'b1, 1'b1);
            nxt.state = S_INTRA_MPM_DONE;
          end else begin
            issue_op = bypass_op(3'd4, 1'b0, 1'b1, 1'b0, 1'b0);
            nxt.state = S_INTRA_REMAINDER_DONE;
          end
        end

        S_INTRA_MPM_DONE: begin
          if (result_taken == 3'd1) begin
            mode_now = mpm_candidates[5:0];
          end else if (!result_value[0]) begin
            mode_now = mpm_candidates[11:6];
          end else begin
            mode_now = mpm_candidates[17:12];
          end
          nxt.pb_mode[cur.pb] = mode_now;
          do_intra_set = 1'b1;
        end

        S_INTRA_REMAINDER_DONE: begin
          nxt.value = 5'((cur.value << result_taken) | {1'b0, result_value});
          nxt.count = cur.count + {2'd0, result_taken};
          if (cur.count + {2'd0, result_taken} == 5'd5) begin
            mode_now = remaining_mode(mpm_sorted, 5'((cur.value << result_taken) | {1'b0, result_value}));
            nxt.pb_mode[cur.pb] = mode_now;
            do_intra_set = 1'b1;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(3'd1, 1'b0, 1'b1, 1'b1, 1'b0);
          end
        end

        // a chroma mode bin of 1 goes on to its two bypass bins on the fire path
        S_INTRA_CHROMA0_DONE: begin
          nxt.chroma_choice = 3'd4;
          do_cu_token = 1'b1;
        end

        S_INTRA_CHROMA1_DONE: begin
          nxt.chroma_choice = {1'b0, result_value[1:0]};
          do_cu_token = 1'b1;
        end

        // inter prediction units
        S_PU_MERGE_DONE: begin
          if ((cur.pu == 2'd0) && (cur.cu_part == PART_2NX2N)) begin
            nxt.cu_merge = result_bin;
          end
          nxt.list = 1'b0;
          if (result_bin) begin
            if (max_merge > 3'd1) begin
              do_merge_index = 1'b1;
            end else begin
              nxt.state = S_PU_NEXT;
            end
          end else if (slice_type == 2'd0) begin
            issue = 1'b1;
            if ((cur.cu_level == 2'd3) && (cur.cu_part != PART_2NX2N)) begin
              issue_op = regular_op(8'(CTX_INTER_PRED + 4), 1'b1);
              nxt.state = S_PU_DIRECTION1_DONE;
            end else begin
              issue_op = regular_op(8'(CTX_INTER_PRED) + {6'd0, cur.cu_level}, 1'b1);
              nxt.state = S_PU_DIRECTION0_DONE;
            end
          end else begin
            nxt.inter_dir = PRED_L0;
            nxt.state = S_PU_LIST;
          end
        end

        S_PU_MERGE_INDEX0_DONE: begin
          if (!result_bin || (max_merge == 3'd2)) begin
            do_cu_token = cur.cu_skip;
            do_pu_next = !cur.cu_skip;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(max_merge - 3'd2, 1'b1, 1'b1, 1'b1, 1'b1);
            nxt.state = S_PU_MERGE_INDEX1_DONE;
          end
        end

        S_PU_MERGE_INDEX1_DONE: begin
          do_cu_token = cur.cu_skip;
          do_pu_next = !cur.cu_skip;
        end

        S_PU_DIRECTION0_DONE: begin
          if (result_bin) begin
            nxt.inter_dir = PRED_BI;
            nxt.state = S_PU_LIST;
          end else begin
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_INTER_PRED + 4), 1'b1);
            nxt.state = S_PU_DIRECTION1_DONE;
          end
        end

        S_PU_DIRECTION1_DONE: begin
          nxt.inter_dir = result_bin ? PRED_L1 : PRED_L0;
          nxt.state = S_PU_LIST;
        end

        S_PU_LIST: begin
          nxt.count = 5'd0;
          if (list_coded) begin
            if (reference_count != 4'd0) begin
              issue = 1'b1;
              issue_op = regular_op(8'(CTX_REF_IDX), 1'b1);
              nxt.state = S_PU_REF0_DONE;
            end else begin
              nxt.state = S_PU_MVD;
            end
          end else if (!cur.list) begin
            nxt.list = 1'b1;
          end else begin
            do_pu_next = 1'b1;
          end
        end

        S_PU_REF1_DONE: begin
          if (!result_bin || (reference_count == 4'd2)) begin
            nxt.state = S_PU_MVD;
          end else begin
            nxt.count = 5'd2;
            issue = 1'b1;
            issue_op = bypass_op(chunk(room, {1'b0, reference_count} - 5'd2), 1'b1, 1'b1,
                                 (5'd2 + {2'd0, chunk(room, {1'b0, reference_count} - 5'd2)}) == {1'b0, reference_count}, 1'b1);
            nxt.state = S_PU_REF_BYPASS_DONE;
          end
        end

        S_PU_REF_BYPASS_DONE: begin
          nxt.count = cur.count + ones;
          if (stopped || (cur.count + ones == {1'b0, reference_count})) begin
            nxt.state = S_PU_MVD;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(chunk(room, {1'b0, reference_count} - cur.count - ones), 1'b1, 1'b1,
                                 (cur.count + ones + {2'd0, chunk(room, {1'b0, reference_count} - cur.count - ones)}) == {1'b0, reference_count},
                                 1'b1);
          end
        end

        S_PU_MVD: begin
          if (cur.list && mvd_l1_zero && (cur.inter_dir == PRED_BI)) begin
            nxt.state = S_PU_MVP;
          end else begin
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_MVD_GT0), 1'b1);
            nxt.state = S_MVD_G0X_DONE;
          end
        end

        S_MVD_G1Y_DONE: begin
          nxt.mvd_g1y = result_bin;
          nxt.state = S_MVD_COMPONENT;
        end

        S_MVD_COMPONENT: begin
          nxt.count = 5'd1;
          if (!(cur.mvd_component ? cur.mvd_g0y : cur.mvd_g0x)) begin
            if (!cur.mvd_component) begin
              nxt.mvd_component = 1'b1;
            end else begin
              nxt.state = S_PU_MVP;
            end
          end else if (cur.mvd_component ? cur.mvd_g1y : cur.mvd_g1x) begin
            issue = 1'b1;
            issue_op = bypass_op(room, 1'b1, 1'b1, 1'b0, 1'b0);
            nxt.state = S_MVD_PREFIX_DONE;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(3'd1, 1'b0, 1'b1, 1'b1, 1'b0);
            nxt.state = S_MVD_SIGN_DONE;
          end
        end

        // the suffix bins follow the prefix's last result at once
        S_MVD_PREFIX_DONE: begin
          nxt.count = cur.count + ones;
          if (stopped) begin
            nxt.remaining = cur.count + ones;
            issue = 1'b1;
            issue_op = bypass_op(chunk(room, cur.count + ones), 1'b0, 1'b1,
                                 {2'd0, chunk(room, cur.count + ones)} == cur.count + ones, 1'b0);
            nxt.state = S_MVD_SUFFIX_DONE;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(room, 1'b1, 1'b1, 1'b0, 1'b0);
          end
        end

        S_MVD_SUFFIX_DONE: begin
          nxt.remaining = cur.remaining - {2'd0, result_taken};
          if (cur.remaining == {2'd0, result_taken}) begin
            issue = 1'b1;
            issue_op = bypass_op(3'd1, 1'b0, 1'b1, 1'b1, 1'b0);
            nxt.state = S_MVD_SIGN_DONE;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(chunk(room, cur.remaining - {2'd0, result_taken}), 1'b0, 1'b1,
                                 {2'd0, chunk(room, cur.remaining - {2'd0, result_taken})} ==
                                 cur.remaining - {2'd0, result_taken}, 1'b0);
          end
        end

        S_PU_MVP: begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_MVP_FLAG), 1'b1);
          nxt.state = S_PU_MVP_DONE;
        end

        S_PU_MVP_DONE: begin
          if (!cur.list) begin
            nxt.list = 1'b1;
            nxt.state = S_PU_LIST;
          end else begin
            do_pu_next = 1'b1;
          end
        end

        S_PU_NEXT: begin
          do_pu_next = 1'b1;
        end

        // coding unit token and transform tree
        S_CU_TOKEN: begin
          do_cu_token = 1'b1;
        end

        S_CU_ROOT_DONE: begin
          nxt.cu_tree = result_bin;
          nxt.state = result_bin ? S_TT_VISIT : S_CU_END;
          if (result_bin && tree_coded) begin
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_SPLIT_TF) + 8'(3'd5 - cu_log2), 1'b0);
            nxt.state = S_TT_SPLIT_DONE;
          end
        end

        // a coded root split is issued with the CU token or rqt_root_cbf, so this root has none
        S_TT_VISIT: begin
          tsplit_now = (t_log2 > log2_max_tb) || (intra_split && (t_depth == 3'd0)) ||
                       ((depth_inter == 3'd0) && !cur.cu_intra && (cur.cu_part != PART_2NX2N) && (t_depth == 3'd0));
          nxt.tsplit = tsplit_now;
          do_cbf_cb = 1'b1;
        end

        S_TT_SPLIT_DONE: begin
          nxt.tsplit = result_bin;
          tsplit_now = result_bin;
          do_cbf_cb = 1'b1;
        end

        S_TT_CBF_CB: begin
          do_cbf_cb = 1'b1;
        end

        S_TT_CBF_CB_DONE: begin
          nxt.cbf_cb[t_depth] = result_bin;
          cb_now = result_bin;
          do_cbf_cr = 1'b1;
        end

        S_TT_CBF_CR: begin
          do_cbf_cr = 1'b1;
        end

        S_TT_CBF_CR_DONE: begin
          nxt.cbf_cr[t_depth] = result_bin;
          cr_now = result_bin;
          do_tt_node = 1'b1;
        end

        S_TT_NODE: begin
          do_tt_node = 1'b1;
        end

        S_TT_CBF_LUMA_DONE: begin
          nxt.cbf_luma = result_bin;
          do_tu_begin = 1'b1;
          cbf_luma_now = result_bin;
        end

        // transform unit and QP delta
        S_QP_SUFFIX_PREFIX_DONE: begin
          nxt.remaining = cur.remaining + ones;
          nxt.suffix_value = 20'd0;
          nxt.suffix_bits = cur.remaining + ones;
          if (stopped) begin
            nxt.state = S_QP_SUFFIX;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(3'd4, 1'b1, 1'b0, 1'b0, 1'b0);
          end
        end

        S_QP_SUFFIX: begin
          if (cur.suffix_bits == 5'd0) begin
            nxt.base_level = 16'(20'd4 + (20'd1 << cur.remaining) + cur.suffix_value);
            nxt.state = S_QP_SIGN;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(chunk(3'd4, cur.suffix_bits), 1'b0, 1'b0, 1'b0, 1'b0);
            nxt.state = S_QP_SUFFIX_DONE;
          end
        end

        S_QP_SUFFIX_DONE: begin
          nxt.suffix_value = 20'((cur.suffix_value << result_taken) | {16'd0, result_value});
          nxt.suffix_bits = cur.suffix_bits - {2'd0, result_taken};
          nxt.state = S_QP_SUFFIX;
        end

        S_QP_SIGN: begin
          if (cur.base_level == 16'd0) begin
            nxt.qp_delta = 7'd0;
            nxt.qp_delta_coded = 1'b1;
            nxt.state = S_TU_LUMA;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(3'd1, 1'b0, 1'b0, 1'b0, 1'b0);
            nxt.state = S_QP_SIGN_DONE;
          end
        end

        S_QP_SIGN_DONE: begin
          nxt.qp_delta = result_value[0] ? 7'(-cur.base_level[6:0]) : cur.base_level[6:0];
          nxt.qp_delta_coded = 1'b1;
          nxt.state = S_TU_LUMA;
          do_tu_luma = 1'b1;
          cbf_luma_now = cur.cbf_luma;
        end

        S_TU_LUMA: begin
          do_tu_luma = 1'b1;
          cbf_luma_now = cur.cbf_luma;
        end

        // node, coding unit and progress in one write, after the levels
        S_CU_END: begin
          if ((!cur.ds_valid || ds_ready) && (!cur.dw_valid || dw_ready)) begin
            nxt.ds_valid = 1'b1;
            nxt.ds_kind = DS_CU;
            nxt.ds_index = {2'd0, cu_y8, cu_x8};
            nxt.ds_data = {5'd0, node_index(cur.cu_level, cu_x8, cu_y8),
                           cur.done[cur.buffer] + (7'd64 >> (2 * cur.cu_level)), !cur.cu_tree, cu_log2,
                           !cur.cu_skip && cur.cu_merge && (cur.cu_part == PART_2NX2N) && !cur.tt_split0 && cur.cu_tree,
                           cur.cu_bypass, cur.cu_intra, qp_y};
            nxt.done[cur.buffer] = cur.done[cur.buffer] + (7'd64 >> (2 * cur.cu_level));
            nxt.last_qp = qp_y;
            for (int k = 0; k < 8; k++) begin
              if (span_mask8(cu_y8, cu_span8)[k]) begin
                nxt.left_depth[k] = cur.cu_level;
                nxt.left_skip[k] = cur.cu_skip;
                nxt.left_qp[k] = qp_y;
              end
              if (span_mask8(cu_x8, cu_span8)[k]) begin
                nxt.above_depth[k] = cur.cu_level;
                nxt.above_skip[k] = cur.cu_skip;
                nxt.above_qp[k] = qp_y;
              end
            end
            if (!cur.cu_intra) begin
              for (int k = 0; k < 16; k++) begin
                if (span_mask16({cu_y8, 1'b0}, {cu_span8, 1'b0})[k]) begin
                  nxt.left_mode[k] = MODE_DC;
                end
                if (span_mask16({cu_x8, 1'b0}, {cu_span8, 1'b0})[k]) begin
                  nxt.above_mode[k] = MODE_DC;
                end
              end
            end
            // The next node is visited here when it is in the picture, so that a node of the
            // minimum size starts its coding unit in the next cycle.
            nxt.state = S_CQT_ADVANCE;
            if (following_visit) begin
              nxt.z = z_next[5:0];
              nxt.level = level_following;
              if (following_coded) begin
                issue = 1'b1;
                issue_op = regular_op(split_following, 1'b1);
                nxt.state = S_CQT_SPLIT_DONE;
              end else begin
                nxt.split = 3'd6 - {1'b0, level_following} > log2_min_cb;
                nxt.state = S_CQT_APPLY;
              end
            end
          end
        end

        // residual coding
        S_RES_SUFFIX_X_DONE: begin
          nxt.suffix_x = result_value[2:0];
          if (cur.prefix_y > 4'd3) begin
            issue = 1'b1;
            issue_op = bypass_op(3'(cur.prefix_y[3:1] - 3'd1), 1'b0, 1'b0, 1'b0, 1'b0);
            nxt.state = S_RES_SUFFIX_Y_DONE;
          end else begin
            nxt = last_found(nxt, cur.prefix_x, result_value[2:0], cur.prefix_y, 3'd0);
          end
        end

        S_RES_SUFFIX_Y_DONE: begin
          nxt.suffix_y = result_value[2:0];
          nxt = last_found(nxt, cur.prefix_x, cur.suffix_x, cur.prefix_y, result_value[2:0]);
        end

        S_RES_SIG: begin
          if ((cur.n != 4'd0) || !cur.infer_dc) begin
            issue = 1'b1;
            issue_op = sig_op_current;
            nxt.state = S_RES_SIG_DONE;
          end else begin
            nxt.sig[0] = 1'b1;
            nxt.state = S_RES_G1_BEGIN;
          end
        end

        S_RES_SIG_DONE: begin
          nxt.sig[cur.n] = result_bin;
          if (result_bin) begin
            nxt.infer_dc = 1'b0;
          end
          nxt.n = cur.n - 4'd1;
          nxt.state = (cur.n == 4'd0) ? S_RES_G1_BEGIN : S_RES_SIG;
        end

        S_RES_G1_BEGIN: begin
          nxt.ctx_set = ctx_set_start;
          nxt.c1 = 2'd1;
          nxt.g1_count = 4'd0;
          nxt.g1_any = 1'b0;
          nxt.last_g1 = 4'd0;
          nxt.cursor = 5'd16;
          nxt.first_sig = lowest_set(cur.sig);
          if (cur.sig == 16'd0) begin
            if (cur.sb == 6'd0) begin
              nxt.state = S_RES_END;
            end else begin
              do_sb_next = 1'b1;
            end
          end else begin
            nxt.n = last_significant;
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_GT1) + {3'd0, cur.rcidx != 2'd0, ctx_set_start, 2'd1}, 1'b0);
            nxt.state = S_RES_G1_DONE;
          end
        end

        S_RES_G1: begin
          if (highest[4] && (cur.g1_count < 4'd8)) begin
            nxt.n = highest[3:0];
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_GT1) + {3'd0, cur.rcidx != 2'd0, cur.ctx_set, cur.c1}, 1'b0);
            nxt.state = S_RES_G1_DONE;
          end else begin
            nxt.previous_c1_zero = cur.c1 == 2'd0;
            nxt.first_sb = 1'b0;
            if (cur.g1_any) begin
              issue = 1'b1;
              issue_op = regular_op(8'(CTX_GT2) + {5'd0, cur.rcidx != 2'd0, cur.ctx_set}, 1'b0);
              nxt.state = S_RES_G2_DONE;
            end else begin
              nxt.state = S_RES_SIGNS;
            end
          end
        end

        S_RES_G1_DONE: begin
          nxt.g1[cur.n] = result_bin;
          if (result_bin && !cur.g1_any) begin
            nxt.g1_any = 1'b1;
            nxt.last_g1 = cur.n;
          end
          if (result_bin) begin
            nxt.c1 = 2'd0;
          end else if ((cur.c1 != 2'd0) && (cur.c1 != 2'd3)) begin
            nxt.c1 = cur.c1 + 2'd1;
          end
          nxt.g1_count = cur.g1_count + 4'd1;
          nxt.cursor = {1'b0, cur.n};
          nxt.state = S_RES_G1;
        end

        S_RES_G2_DONE: begin
          nxt.g2 = result_bin;
          nxt.state = S_RES_SIGNS;
        end

        S_RES_SIGNS: begin
          nxt.sign_hidden = sign_hidden_now;
          nxt.sign_index = sign_total;
          nxt.sign_stream = 16'd0;
          nxt.cursor = 5'd16;
          nxt.num_sig = 5'd0;
          nxt.rice = 3'd0;
          nxt.parity = 1'b0;
          if (sign_total == 5'd0) begin
            nxt.state = S_RES_REMAINING;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(chunk(3'd4, sign_total), 1'b0, 1'b0, 1'b0, 1'b0);
            nxt.remaining = sign_total - {2'd0, chunk(3'd4, sign_total)};
            nxt.state = S_RES_SIGNS_DONE;
          end
        end

        S_RES_SIGNS_DONE: begin
          nxt.sign_stream = 16'((cur.sign_stream << result_taken) | {12'd0, result_value});
          if (cur.remaining == 5'd0) begin
            nxt.state = S_RES_REMAINING;
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(chunk(3'd4, cur.remaining), 1'b0, 1'b0, 1'b0, 1'b0);
            nxt.remaining = cur.remaining - {2'd0, chunk(3'd4, cur.remaining)};
          end
        end

        // levels up to two coefficients a cycle, remaining values through the bypass engine
        S_RES_REMAINING: begin
          base = 4'd1 + {3'd0, cur.g1[highest[3:0]]} + {3'd0, cur.g1_any && (highest[3:0] == cur.last_g1) && cur.g2};
          if (cur.num_sig < 5'd8) begin
            threshold = (cur.g1_any && (highest[3:0] == cur.last_g1)) ? 4'd3 : 4'd2;
          end else begin
            threshold = 4'd1;
          end
          nxt.n = highest[3:0];
          nxt.base_level = {12'd0, base};
          nxt.prefix_u = 5'd0;
          nxt.suffix_value = 20'd0;
          if (!highest[4]) begin
            do_group_end = 1'b1;
          end else if (base == threshold) begin
            issue = 1'b1;
            issue_op = bypass_op(3'd4, 1'b1, 1'b0, 1'b0, 1'b0);
            nxt.state = S_RES_PREFIX_DONE;
          end else if (cur.dw_valid && !dw_ready) begin
            nxt.state = S_RES_REMAINING;
          end else begin
            absolute = {12'd0, base};
            parity_next = cur.parity ^ absolute[0];
            if (cur.sign_hidden && (highest[3:0] == cur.first_sig)) begin
              negative = parity_next;
            end else begin
              negative = cur.sign_stream[4'(cur.sign_index - 5'd1)];
              nxt.sign_index = cur.sign_index - 5'd1;
            end
            position = group_position(cur.rscan, highest[3:0]);
            for (int lane = 0; lane < 16; lane++) begin
              if (4'(lane) == position) begin
                nxt.dw_data[16 * lane +: 16] = negative ? 16'(-absolute) : absolute;
              end
            end
            nxt.parity = parity_next;
            nxt.num_sig = cur.num_sig + 5'd1;
            nxt.cursor = {1'b0, highest[3:0]};
            do_group_end = !second[4];

            // a second coefficient without a remaining value in the same cycle
            second_base = 4'd1 + {3'd0, cur.g1[second[3:0]]} + {3'd0, cur.g1_any && (second[3:0] == cur.last_g1) && cur.g2};
            if (cur.num_sig < 5'd7) begin
              second_threshold = (cur.g1_any && (second[3:0] == cur.last_g1)) ? 4'd3 : 4'd2;
            end else begin
              second_threshold = 4'd1;
            end
            if (second[4] && (second_base != second_threshold)) begin
              absolute = {12'd0, second_base};
              if (cur.sign_hidden && (second[3:0] == cur.first_sig)) begin
                negative = parity_next ^ absolute[0];
              end else begin
                negative = cur.sign_stream[4'(cur.sign_index - 5'd2)];
                nxt.sign_index = cur.sign_index - 5'd2;
              end
              position = group_position(cur.rscan, second[3:0]);
              for (int lane = 0; lane < 16; lane++) begin
                if (4'(lane) == position) begin
                  nxt.dw_data[16 * lane +: 16] = negative ? 16'(-absolute) : absolute;
                end
              end
              nxt.parity = parity_next ^ absolute[0];
              nxt.num_sig = cur.num_sig + 5'd2;
              nxt.cursor = {1'b0, second[3:0]};
              do_group_end = !third_valid;
            end
          end
        end

        S_RES_PREFIX_DONE: begin
          nxt.prefix_u = cur.prefix_u + ones;
          // The prefix part of the remaining value is folded in here: a short prefix becomes the
          // top bits of the suffix value, a long one a leading 1 above the suffix bits plus
          // 2 << rice on the base level, so the final sum has a single carry chain.
          // The first suffix bins are issued here, and a value without suffix goes to its commit.
          if (stopped || (cur.prefix_u + ones >= 5'd28)) begin
            if (cur.prefix_u + ones < 5'd4) begin
              nxt.suffix_bits = {2'd0, cur.rice};
              nxt.suffix_value = {15'd0, 5'(cur.prefix_u + ones)};
              if (cur.rice == 3'd0) begin
                nxt.base_level = cur.base_level + {11'd0, 5'(cur.prefix_u + ones)};
                nxt.state = S_RES_COMMIT;
              end else begin
                issue = 1'b1;
                issue_op = bypass_op(chunk(3'd4, {2'd0, cur.rice}), 1'b0, 1'b0, 1'b0, 1'b0);
                nxt.state = S_RES_SUFFIX_DONE;
              end
            end else begin
              nxt.suffix_bits = cur.prefix_u + ones - 5'd3 + {2'd0, cur.rice};
              nxt.suffix_value = 20'd1;
              nxt.base_level = 16'(cur.base_level + (16'd2 << cur.rice));
              issue = 1'b1;
              issue_op = bypass_op(chunk(3'd4, cur.prefix_u + ones - 5'd3 + {2'd0, cur.rice}), 1'b0, 1'b0, 1'b0, 1'b0);
              nxt.state = S_RES_SUFFIX_DONE;
            end
          end else begin
            issue = 1'b1;
            issue_op = bypass_op(3'd4, 1'b1, 1'b0, 1'b0, 1'b0);
          end
        end

        // the suffix bins are issued on the fire path, so this state only adds the value
        S_RES_SUFFIX: begin
          nxt.base_level = cur.base_level + cur.suffix_value[15:0];
          nxt.state = S_RES_COMMIT;
        end

        // the level of a coefficient with a remaining value, a cycle after its magnitude
        S_RES_COMMIT: begin
          if (cur.dw_valid && !dw_ready) begin
            nxt.state = S_RES_COMMIT;
          end else begin
            absolute = cur.base_level;
            parity_next = cur.parity ^ absolute[0];
            if (({4'd0, absolute} > (20'd3 << cur.rice)) && (cur.rice != 3'd4)) begin
              nxt.rice = cur.rice + 3'd1;
            end
            if (cur.sign_hidden && (cur.n == cur.first_sig)) begin
              negative = parity_next;
            end else begin
              negative = cur.sign_stream[4'(cur.sign_index - 5'd1)];
              nxt.sign_index = cur.sign_index - 5'd1;
            end
            for (int lane = 0; lane < 16; lane++) begin
              if (4'(lane) == position_current) begin
                nxt.dw_data[16 * lane +: 16] = negative ? 16'(-absolute) : absolute;
              end
            end
            nxt.parity = parity_next;
            nxt.num_sig = cur.num_sig + 5'd1;
            nxt.cursor = {1'b0, cur.n};
            nxt.state = S_RES_REMAINING;
            do_group_end = !next_g1[4];
          end
        end

        S_RES_SUFFIX_DONE: begin
          nxt.suffix_value = 20'((cur.suffix_value << result_taken) | {16'd0, result_value});
          nxt.suffix_bits = cur.suffix_bits - {2'd0, result_taken};
          nxt.state = S_RES_SUFFIX;
        end

        S_RES_END: begin
          do_res_end = 1'b1;
        end

        // end of the coding tree unit
        S_CTU_END: begin
          nxt.step = cur.step + 4'd1;
          ram_ce = 1'b1;
          case (cur.step)
            4'd0: begin
              ram_addr = {desc_program, 2'b11, cur.ctb_x[5:4]};
              if (cur.ds_valid && !ds_ready) begin
                ram_ce = 1'b0;
                nxt.step = cur.step;
              end else begin
                nxt.ds_valid = 1'b1;
                nxt.ds_kind = DS_DONE;
                nxt.ds_index = 8'd0;
                nxt.ds_data = {25'd0, cur.done[cur.buffer]};
              end
            end
            4'd1: begin
              ram_we = 1'b1;
              ram_addr = {desc_program, 2'b11, cur.ctb_x[5:4]};
            end
            4'd2: begin
              ram_addr = {desc_program, 3'b101, cur.ctb_x[5]};
            end
            default: begin
              ram_we = 1'b1;
              ram_addr = {desc_program, 3'b101, cur.ctb_x[5]};
              nxt.step = 4'd0;
              nxt.state = (wpp && (cur.ctb_x == 6'd1)) ? S_WPP_STORE : S_CTU_TERMINATE;
            end
          endcase
        end

        S_WPP_STORE: begin
          if (queue_space || (cur.step != 4'd0)) begin
            if (cur.step == 4'd0) begin
              push_s = 1'b1;
              push_s_word = {TOK_WPP, 20'd0};
            end
            ram_ce = 1'b1;
            ram_we = 1'b1;
            ram_addr = {desc_program, 4'(cur.step + 4'd5)};
            nxt.step = cur.step + 4'd1;
            if (cur.step == 4'd4) begin
              nxt.state = S_CTU_TERMINATE;
            end
          end
        end

        S_CTU_TERMINATE: begin
          issue = 1'b1;
          issue_op.kind = OP_TERMINATE;
          issue_op.token = 1'b1;
          nxt.state = S_CTU_TERMINATE_DONE;
        end

        S_CTU_TERMINATE_DONE: begin
          if (result_bin) begin
            nxt.program_depth[desc_program] = cur.left_depth;
            nxt.program_skip[desc_program] = cur.left_skip;
            nxt.program_mode[desc_program] = cur.left_mode;
            nxt.program_slice_addr[desc_program] = cur.slice_addr;
            nxt.program_qp[desc_program] = cur.last_qp;
            nxt.program_in_snapshot[desc_program] = wpp && (cur.ctb_x == 6'd1);
            nxt.save_needed = !(wpp && (cur.ctb_x == 6'd1));
            nxt.save_program = desc_program;
            nxt.save_step = 3'd0;
            nxt.eos_pending = 1'b1;
            nxt.flushed = 1'b0;
            nxt.desc_taken = 1'b0;
            nxt.state = S_SWITCH;
          end else begin
            nxt.ctb_addr = cur.ctb_addr + 12'd1;
            if ({1'b0, cur.ctb_x} + 7'd1 == width_ctbs) begin
              nxt.ctb_x = 6'd0;
              nxt.ctb_y = cur.ctb_y + 6'd1;
            end else begin
              nxt.ctb_x = cur.ctb_x + 6'd1;
            end
            nxt.state = S_CTU_TAKE;
          end
        end

        default: begin
          nxt.state = S_SWITCH;
        end
      endcase

      // Steps that decode no bin run in the cycle of the step that leads to them, through
      // the blocks below, in this order.

      // quantization group and split of a coding quadtree node
      if (do_cqt_apply) begin
        if (!split_now || !cur.ds_valid || ds_ready) begin
          if ((node_log2 == log2_qg) || ((node_log2 > log2_qg) && !split_now)) begin
            nxt.qp_delta = 7'd0;
            nxt.qp_delta_coded = 1'b0;
            nxt.first_qg = 1'b0;
            nxt.qp_pred = 6'(({1'b0, (x8 != 3'd0) ? cur.left_qp[y8] : qp_previous} +
                              {1'b0, (y8 != 3'd0) ? cur.above_qp[x8] : qp_previous} + 7'd1) >> 1);
          end
          if (split_now) begin
            nxt.ds_valid = 1'b1;
            nxt.ds_kind = DS_NODE;
            nxt.ds_index = {1'b0, node_index(cur.level, x8, y8)};
            nxt.ds_data = 32'd1;
            nxt.level = cur.level + 2'd1;
            do_cqt_visit = 1'b1;
            visit_z = cur.z;
            visit_level = cur.level + 2'd1;
          end else begin
            nxt.cu_z = cur.z;
            nxt.cu_level = cur.level;
            do_cu_begin = 1'b1;
          end
        end else begin
          nxt.state = S_CQT_APPLY;
        end
      end

      // intra mode of a prediction block into the neighbour columns
      if (do_intra_set) begin
        for (int k = 0; k < 16; k++) begin
          if (span_mask16(pb_y4, pb_span)[k]) begin
            nxt.left_mode[k] = mode_now;
          end
          if (span_mask16(pb_x4, pb_span)[k]) begin
            nxt.above_mode[k] = mode_now;
          end
        end
        if (cur.pb == (intra_split ? 2'd3 : 2'd0)) begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_CHROMA_PRED), 1'b1);
          nxt.state = S_INTRA_CHROMA0_DONE;
        end else begin
          nxt.pb = cur.pb + 2'd1;
          nxt.state = S_INTRA_MODE;
        end
      end

      // coding unit start
      if (do_cu_begin) begin
        cu_log2_now = node_log2;
        nxt.cu_intra = 1'b0;
        nxt.cu_skip = 1'b0;
        nxt.cu_merge = 1'b0;
        nxt.cu_bypass = 1'b0;
        nxt.cu_part = PART_2NX2N;
        nxt.cu_tree = 1'b0;
        nxt.tt_split0 = 1'b0;
        nxt.pb = 2'd0;
        nxt.pu = 2'd0;
        nxt.chroma_choice = 3'd4;
        if (bypass_enabled) begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_TQ_BYPASS), 1'b1);
          nxt.state = S_CU_BYPASS_DONE;
        end else begin
          do_cu_skip = 1'b1;
        end
      end

      if (do_cu_skip) begin
        if (slice_type != 2'd2) begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_CU_SKIP) + {6'd0, skip_increment}, 1'b1);
          nxt.state = S_CU_SKIP_DONE;
        end else begin
          nxt.cu_intra = 1'b1;
          do_cu_part = 1'b1;
          intra_now = 1'b1;
        end
      end

      // chroma coded block flags
      if (do_cbf_cb) begin
        if (cb_coded) begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_CBF_CHROMA) + {5'd0, t_depth}, 1'b0);
          nxt.state = S_TT_CBF_CB_DONE;
        end else begin
          nxt.cbf_cb[t_depth] = 1'b0;
          cb_now = 1'b0;
          do_cbf_cr = 1'b1;
        end
      end

      if (do_cbf_cr) begin
        if (cr_coded) begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_CBF_CHROMA) + {5'd0, t_depth}, 1'b0);
          nxt.state = S_TT_CBF_CR_DONE;
        end else begin
          nxt.cbf_cr[t_depth] = 1'b0;
          cr_now = 1'b0;
          do_tt_node = 1'b1;
        end
      end

      // transform tree node
      if (do_tt_node) begin
        if ((cur.tl == 3'd4) || !cur.ds_valid || ds_ready) begin
          if (cur.tl != 3'd4) begin
            nxt.ds_valid = 1'b1;
            nxt.ds_kind = DS_NODE;
            nxt.ds_index = {1'b0, node_index(cur.tl[1:0], tx4[3:1], ty4[3:1])};
            nxt.ds_data = {30'd0, t_depth == 3'd0, tsplit_now};
          end
          if (t_depth == 3'd0) begin
            nxt.tt_split0 = tsplit_now;
          end
          if (tsplit_now) begin
            nxt.tl = cur.tl + 3'd1;
            do_tt_visit = 1'b1;
            visit_tl = cur.tl + 3'd1;
            visit_from_node = 1'b1;
          end else if (cur.cu_intra || (t_depth != 3'd0) || cb_now || cr_now) begin
            issue = 1'b1;
            issue_op = regular_op(8'(CTX_CBF_LUMA) + {7'd0, t_depth == 3'd0}, 1'b0);
            nxt.state = S_TT_CBF_LUMA_DONE;
          end else begin
            nxt.cbf_luma = 1'b1;
            do_tu_begin = 1'b1;
            cbf_luma_now = 1'b1;
          end
        end else begin
          nxt.state = S_TT_NODE;
        end
      end

      // coding quadtree node
      if (do_cqt_visit) begin
        visit_x8 = {visit_z[4], visit_z[2], visit_z[0]};
        visit_y8 = {visit_z[5], visit_z[3], visit_z[1]};
        visit_log2 = 3'd6 - {1'b0, visit_level};
        visit_size = 7'd64 >> visit_level;
        increment = {1'b0, ((visit_x8 != 3'd0) || cur.left_ctb) && (cur.left_depth[visit_y8] > visit_level)} +
                    {1'b0, ((visit_y8 != 3'd0) || cur.above_ctb) && (cur.above_depth[visit_x8] > visit_level)};
        issue_op = regular_op(8'(CTX_SPLIT_CU) + {6'd0, increment}, 1'b1);
        if (({1'b0, cur.ctb_x, 6'd0} + {7'd0, visit_x8, 3'd0} + {6'd0, visit_size} <= pic_width) &&
            ({1'b0, cur.ctb_y, 6'd0} + {7'd0, visit_y8, 3'd0} + {6'd0, visit_size} <= {1'b0, pic_height}) &&
            (visit_log2 > log2_min_cb)) begin
          issue = 1'b1;
          nxt.state = S_CQT_SPLIT_DONE;
        end else begin
          nxt.split = visit_log2 > log2_min_cb;
          nxt.state = S_CQT_APPLY;
        end
      end

      // partitioning
      if (do_cu_part) begin
        if (!intra_now || (cu_log2_now == log2_min_cb)) begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_PART_MODE), 1'b1);
          nxt.state = S_CU_PART0_DONE;
        end else begin
          do_intra_flag = 1'b1;
        end
      end

      // next prediction unit, coding unit token
      if (do_pu_next) begin
        if (cur.pu == num_pu) begin
          do_cu_token = 1'b1;
        end else begin
          nxt.pu = cur.pu + 2'd1;
          do_pu_start = 1'b1;
        end
      end

      if (do_cu_token) begin
        if (queue_space) begin
          push_s = 1'b1;
          push_s_word = {TOK_CU, 5'd0, cur.cu_bypass, cur.cu_part, cur.cu_merge, cur.cu_skip, cur.cu_intra,
                         2'(2'd3 - cur.cu_level), cu_y8, cu_x8};
          if (cur.cu_skip) begin
            nxt.state = S_CU_END;
          end else begin
            push_s_second = 1'b1;
            push_s_second_word = {TOK_TREE, 19'd0, !cur.cu_intra && !((cur.cu_part == PART_2NX2N) && cur.cu_merge)};
            nxt.tz = {cur.cu_z, 2'b00};
            nxt.tl = {1'b0, cur.cu_level};
            nxt.max_trafo_depth = cur.cu_intra ? depth_intra + {2'd0, intra_split} : depth_inter;
            if (!cur.cu_intra && !((cur.cu_part == PART_2NX2N) && cur.cu_merge)) begin
              issue = 1'b1;
              issue_op = regular_op(8'(CTX_RQT_ROOT_CBF), 1'b0);
              nxt.state = S_CU_ROOT_DONE;
            end else begin
              nxt.cu_tree = 1'b1;
              nxt.state = S_TT_VISIT;
              if (tree_coded) begin
                issue = 1'b1;
                issue_op = regular_op(8'(CTX_SPLIT_TF) + 8'(3'd5 - cu_log2), 1'b0);
                nxt.state = S_TT_SPLIT_DONE;
              end
            end
          end
        end else begin
          nxt.state = S_CU_TOKEN;
        end
      end

      if (do_merge_index) begin
        issue = 1'b1;
        issue_op = regular_op(8'(CTX_MERGE_IDX), 1'b1);
        nxt.state = S_PU_MERGE_INDEX0_DONE;
      end

      // first prediction bins
      if (do_pu_start) begin
        issue = 1'b1;
        issue_op = regular_op(8'(CTX_MERGE_FLAG), 1'b1);
        nxt.state = S_PU_MERGE_DONE;
      end

      if (do_intra_flag) begin
        issue = 1'b1;
        issue_op = regular_op(8'(CTX_PREV_INTRA), 1'b1);
        nxt.state = S_INTRA_FLAG_DONE;
      end

      // transform unit start
      if (do_tu_begin) begin
        nxt.count = 5'd0;
        if ((cbf_luma_now || chroma_any) && qp_delta_enabled && !cur.qp_delta_coded) begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_QP_DELTA), 1'b0);
          nxt.state = S_QP_PREFIX_DONE;
        end else begin
          do_tu_luma = 1'b1;
        end
      end

      // levels of the group to the buffer
      if (do_group_end) begin
        nxt.dw_valid = 1'b1;
        nxt.dw_mask = raster_mask;
        if (cur.rcidx == 2'd0) begin
          nxt.dw_group = {1'b0, 4'(cur.ry4 + {1'b0, ys}), 4'(cur.rx4 + {1'b0, xs})};
        end else begin
          nxt.dw_group = ((cur.rcidx == 2'd1) ? 9'd256 : 9'd320) + {3'd0, 3'(cur.ry4[2:0] + ys), 3'(cur.rx4[2:0] + xs)};
        end
        if (cur.sb == 6'd0) begin
          nxt.state = S_RES_END;
        end else begin
          do_sb_next = 1'b1;
        end
      end

      // next sub-block in reverse scan order
      if (do_sb_next) begin
        nxt.sb = cur.sb - 6'd1;
        nxt.sig = 16'd0;
        nxt.g1 = 16'd0;
        nxt.g2 = 1'b0;
        nxt.infer_dc = 1'b0;
        if (cur.sb != 6'd1) begin
          issue = 1'b1;
          issue_op = regular_op(8'(CTX_CSBF) + {6'd0, cur.rcidx != 2'd0, right_previous || below_previous}, 1'b0);
          nxt.n = 4'd0;
          nxt.state = S_RES_CSBF_DONE;
        end else begin
          nxt.csbf[{ys_previous, xs_previous}] = 1'b1;
          nxt.n = 4'd15;
          nxt.state = S_RES_SIG;
        end
      end

      // residual block end
      if (do_res_end) begin
        case (cur.res_return)
          2'd0: begin
            if (!cur.ds_valid || ds_ready) begin
              nxt.ds_valid = 1'b1;
              nxt.ds_kind = DS_TU_LUMA;
              nxt.ds_index = {cur.ry4, cur.rx4};
              nxt.ds_data = {29'd0, cur.rscan, cur.rts};
              nxt.step = 4'd0;
              nxt.ts_cb = 1'b0;
              nxt.ts_cr = 1'b0;
              do_tu_chroma = 1'b1;
              chroma_step = 2'd0;
              ts_cb_now = 1'b0;
              ts_cr_now = 1'b0;
            end else begin
              nxt.state = S_RES_END;
            end
          end
          2'd1: begin
            nxt.ts_cb = cur.rts;
            do_tu_chroma = 1'b1;
            chroma_step = 2'd1;
            ts_cb_now = cur.rts;
            ts_cr_now = cur.ts_cr;
          end
          default: begin
            nxt.ts_cr = cur.rts;
            do_tu_chroma = 1'b1;
            chroma_step = 2'd2;
            ts_cb_now = cur.ts_cb;
            ts_cr_now = cur.rts;
          end
        endcase
      end

      // luma block of a transform unit
      if (do_tu_luma) begin
        nxt.step = 4'd0;
        nxt.ts_cb = 1'b0;
        nxt.ts_cr = 1'b0;
        if (!cbf_luma_now) begin
          do_tu_chroma = 1'b1;
          chroma_step = 2'd0;
          ts_cb_now = 1'b0;
          ts_cr_now = 1'b0;
        end
        if (cbf_luma_now) begin
          nxt.rx4 = tx4;
          nxt.ry4 = ty4;
          nxt.rlog2 = t_log2;
          nxt.rcidx = 2'd0;
          nxt.rscan = (cur.cu_intra && (t_log2 <= 3'd3)) ? mode_scan(cur.pb_mode[pb_index]) : 2'd0;
          nxt.res_return = 2'd0;
          start_residual = 1'b1;
          start_log2 = t_log2;
        end
      end

      // chroma blocks of a transform unit
      if (do_tu_chroma) begin
        if (t_log2 > 3'd2) begin
          chroma_x4 = {1'b0, tx4[3:1]};
          chroma_y4 = {1'b0, ty4[3:1]};
          flag_cb = cur.cbf_cb[t_depth];
          flag_cr = cur.cbf_cr[t_depth];
          log2_chroma = t_log2 - 3'd1;
        end else begin
          chroma_x4 = {1'b0, tx4[3:1]};
          chroma_y4 = {1'b0, ty4[3:1]};
          flag_cb = cur.cbf_cb[t_depth - 3'd1] && (cur.tz[1:0] == 2'd3);
          flag_cr = cur.cbf_cr[t_depth - 3'd1] && (cur.tz[1:0] == 2'd3);
          log2_chroma = 3'd2;
        end
        scan = 2'd0;
        if (cur.cu_intra && (log2_chroma == 3'd2)) begin
          scan = mode_scan(chroma_mode(cur.chroma_choice, cur.pb_mode[0]));
        end
        nxt.rx4 = chroma_x4;
        nxt.ry4 = chroma_y4;
        nxt.rlog2 = log2_chroma;
        nxt.rscan = scan;
        start_log2 = log2_chroma;
        if ((chroma_step == 2'd0) && flag_cb) begin
          nxt.step = 4'd1;
          nxt.rcidx = 2'd1;
          nxt.res_return = 2'd1;
          start_residual = 1'b1;
          start_chroma = 1'b1;
        end else if ((chroma_step <= 2'd1) && flag_cr) begin
          nxt.step = 4'd2;
          nxt.rcidx = 2'd2;
          nxt.res_return = 2'd2;
          start_residual = 1'b1;
          start_chroma = 1'b1;
        end else if (!flag_cb && !flag_cr) begin
          do_tt_advance = 1'b1;
        end else if (!cur.ds_valid || ds_ready) begin
          nxt.ds_valid = 1'b1;
          nxt.ds_kind = DS_TU_CHROMA;
          nxt.ds_index = {2'd0, chroma_y4[2:0], chroma_x4[2:0]};
          nxt.ds_data = {28'd0, scan, ts_cr_now, ts_cb_now};
          do_tt_advance = 1'b1;
        end
      end

      // next transform tree node
      if (do_tt_advance) begin
        if (tz_next == cu_end4) begin
          nxt.state = S_CU_END;
        end else begin
          nxt.tz = tz_next[7:0];
          if (tz_next[1:0] != 2'd0) begin
            visit_tl = 3'd4;
          end else if (tz_next[3:2] != 2'd0) begin
            visit_tl = 3'd3;
          end else if (tz_next[5:4] != 2'd0) begin
            visit_tl = 3'd2;
          end else begin
            visit_tl = 3'd1;
          end
          nxt.tl = visit_tl;
          do_tt_visit = 1'b1;
        end
      end

      // transform split of a node entered in this cycle
      if (do_tt_visit) begin
        visit_log2 = 3'd6 - visit_tl;
        visit_depth = visit_tl - {1'b0, cur.cu_level};
        issue_op = regular_op(8'(CTX_SPLIT_TF) + 8'(3'd5 - visit_log2), 1'b0);
        if ((visit_log2 <= log2_max_tb) && (visit_log2 > log2_min_tb) && (visit_depth < cur.max_trafo_depth) &&
            !(intra_split && (visit_depth == 3'd0))) begin
          issue = 1'b1;
          nxt.state = S_TT_SPLIT_DONE;
        end else begin
          nxt.tsplit = (visit_log2 > log2_max_tb) || (intra_split && (visit_depth == 3'd0)) ||
                       ((depth_inter == 3'd0) && !cur.cu_intra && (cur.cu_part != PART_2NX2N) && (visit_depth == 3'd0));
          issue_op = regular_op(8'(CTX_CBF_CHROMA) + {5'd0, visit_depth}, 1'b0);
          // the parent's flags may be written in this cycle when the parent was split in it
          parent_cb = visit_from_node ? cb_now : cur.cbf_cb[visit_depth - 3'd1];
          parent_cr = visit_from_node ? cr_now : cur.cbf_cr[visit_depth - 3'd1];
          if ((visit_log2 > 3'd2) && ((visit_depth == 3'd0) || parent_cb)) begin
            issue = 1'b1;
            nxt.state = S_TT_CBF_CB_DONE;
          end else begin
            nxt.cbf_cb[visit_depth] = 1'b0;
            if ((visit_log2 > 3'd2) && ((visit_depth == 3'd0) || parent_cr)) begin
              issue = 1'b1;
              nxt.state = S_TT_CBF_CR_DONE;
            end else begin
              nxt.cbf_cr[visit_depth] = 1'b0;
              nxt.state = S_TT_NODE;
            end
          end
        end
      end

      // first bin of a residual block
      if (start_residual) begin
        nxt.rts = 1'b0;
        nxt.csbf = 64'd0;
        nxt.first_sb = 1'b1;
        nxt.previous_c1_zero = 1'b0;
        nxt.count = 5'd0;
        issue = 1'b1;
        if (ts_enabled && !cur.cu_bypass && (start_log2 == 3'd2)) begin
          issue_op = regular_op(8'(CTX_TS_FLAG) + {7'd0, start_chroma}, 1'b0);
          nxt.state = S_RES_TS_DONE;
        end else begin
          issue_op = regular_op(8'(CTX_LAST_X) + last_increment(start_log2, {1'b0, start_chroma}, 5'd0), 1'b0);
          nxt.state = S_RES_LAST_X_DONE;
        end
      end

      general_flush = (nxt.state == S_SWITCH) && !nxt.flushed;
      general_start = (nxt.state == S_CTU_TAKE) && !nxt.engine_ready;
    end else if (engine_fire) begin
      nxt = fire_next[engine_bin];
      issue = fire_issue[engine_bin];
      issue_op = fire_op[engine_bin];
    end
  end

  // The next bin is issued while this one decodes when its context does not depend on this
  // bin, and a failed guess falls back to the states above. The step is formed for both
  // values of the bin, so that the decoded bin only selects between them.
  // A 4x4 luma block other than the last of its split has no chroma flags and no QP delta after
  // a zero cbf_luma, so the next block's cbf_luma follows.
  logic luma_sibling;

  assign luma_sibling = (cur.tl == 3'd4) && (cur.tz[1:0] != 2'd3) && !(qp_delta_enabled && !cur.qp_delta_coded && chroma_any);

  // first coefficient after the signs, when its remaining value is coded
  logic [4:0] remaining_first;
  logic [3:0] remaining_base;
  logic       remaining_due;

  always_comb begin
    remaining_first = highest_below(cur.sig, cur.cursor);
    remaining_base = 4'd1 + {3'd0, cur.g1[remaining_first[3:0]]} +
                     {3'd0, cur.g1_any && (remaining_first[3:0] == cur.last_g1) && cur.g2};
    if (cur.num_sig < 5'd8) begin
      remaining_due = remaining_first[4] &&
                      (remaining_base == ((cur.g1_any && (remaining_first[3:0] == cur.last_g1)) ? 4'd3 : 4'd2));
    end else begin
      remaining_due = remaining_first[4] && (remaining_base == 4'd1);
    end
  end

  // last significant position from the prefixes and suffixes, and the first group to scan
  function automatic parse_t last_found(input parse_t state, input logic [3:0] prefix_x, input logic [2:0] suffix_x,
                                        input logic [3:0] prefix_y, input logic [2:0] suffix_y);
    parse_t     found;
    logic [4:0] last_x;
    logic [4:0] last_y;
    logic [4:0] swap;
    logic [3:0] index;

    found = state;
    last_x = last_position(prefix_x, suffix_x);
    last_y = last_position(prefix_y, suffix_y);
    if (state.rscan == 2'd2) begin
      swap = last_x;
      last_x = last_y;
      last_y = swap;
    end
    index = group_index(state.rscan, last_x[1:0], last_y[1:0]);
    found.sb = block_index(state.rscan, 2'(state.rlog2 - 3'd2), last_x[4:2], last_y[4:2]);
    found.sig = 16'd0;
    found.g1 = 16'd0;
    found.g2 = 1'b0;
    found.infer_dc = 1'b0;
    found.csbf[{last_y[4:2], last_x[4:2]}] = 1'b1;
    found.sig[index] = 1'b1;
    found.n = index - 4'd1;
    found.state = (index == 4'd0) ? S_RES_G1_BEGIN : S_RES_SIG;
    return found;
  endfunction

  always_comb begin
    logic       fire_bin;
    logic [3:0] prefix_y;

    prefix_y = 4'd0;
    for (int b = 0; b < 2; b++) begin
      fire_bin = 1'(b);
      fire_next[b] = settled;
      fire_issue[b] = 1'b0;
      fire_op[b] = regular_op(8'd0, 1'b0);

      case (cur.state)
        S_RES_CSBF_DONE: begin
          fire_next[b].csbf[{ys, xs}] = fire_bin;
          fire_next[b].infer_dc = fire_bin;
          fire_next[b].n = 4'd15;
          fire_op[b] = sig_op_next;
          if (fire_bin) begin
            fire_issue[b] = 1'b1;
            fire_next[b].state = S_RES_SIG_DONE;
          end else begin
            fire_next[b].sb = cur.sb - 6'd1;
            fire_next[b].sig = 16'd0;
            fire_next[b].g1 = 16'd0;
            fire_next[b].g2 = 1'b0;
            fire_next[b].infer_dc = 1'b0;
            if (cur.sb != 6'd1) begin
              fire_issue[b] = 1'b1;
              fire_op[b] = regular_op(8'(CTX_CSBF) + {6'd0, cur.rcidx != 2'd0, right_previous || below_previous}, 1'b0);
              fire_next[b].n = 4'd0;
              fire_next[b].state = S_RES_CSBF_DONE;
            end else begin
              fire_next[b].csbf[{ys_previous, xs_previous}] = 1'b1;
              fire_next[b].state = S_RES_SIG;
            end
          end
        end

        S_RES_TS_DONE: begin
          fire_next[b].rts = fire_bin;
          fire_issue[b] = 1'b1;
          fire_op[b] = regular_op(8'(CTX_LAST_X) + last_increment(cur.rlog2, cur.rcidx, 5'd0), 1'b0);
          fire_next[b].state = S_RES_LAST_X_DONE;
        end

        S_RES_G2_DONE: begin
          fire_next[b].g2 = fire_bin;
          fire_next[b].sign_hidden = sign_hidden_now;
          fire_next[b].sign_index = sign_total;
          fire_next[b].sign_stream = 16'd0;
          fire_next[b].cursor = 5'd16;
          fire_next[b].num_sig = 5'd0;
          fire_next[b].rice = 3'd0;
          fire_next[b].parity = 1'b0;
          if (sign_total == 5'd0) begin
            fire_next[b].state = S_RES_REMAINING;
          end else begin
            fire_issue[b] = 1'b1;
            fire_op[b] = bypass_op(chunk(3'd4, sign_total), 1'b0, 1'b0, 1'b0, 1'b0);
            fire_next[b].remaining = sign_total - {2'd0, chunk(3'd4, sign_total)};
            fire_next[b].state = S_RES_SIGNS_DONE;
          end
        end

        S_TT_SPLIT_DONE: begin
          fire_next[b].tsplit = fire_bin;
          fire_next[b].state = S_TT_CBF_CB;
          if (cb_coded) begin
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_CBF_CHROMA) + {5'd0, t_depth}, 1'b0);
            fire_next[b].state = S_TT_CBF_CB_DONE;
          end
        end

        S_TT_CBF_CB_DONE: begin
          fire_next[b].cbf_cb[t_depth] = fire_bin;
          fire_next[b].state = S_TT_CBF_CR;
          if (cr_coded) begin
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_CBF_CHROMA) + {5'd0, t_depth}, 1'b0);
            fire_next[b].state = S_TT_CBF_CR_DONE;
          end
        end

        S_TT_CBF_CR_DONE: begin
          fire_next[b].cbf_cr[t_depth] = fire_bin;
          fire_next[b].state = S_TT_NODE;
          fire_op[b] = regular_op(8'(CTX_CBF_LUMA) + {7'd0, t_depth == 3'd0}, 1'b0);
          if (!cur.tsplit && (cur.cu_intra || (t_depth != 3'd0) || cur.cbf_cb[t_depth] || fire_bin) &&
              ((cur.tl == 3'd4) || !cur.ds_valid || ds_ready)) begin
            if (cur.tl != 3'd4) begin
              fire_next[b].ds_valid = 1'b1;
              fire_next[b].ds_kind = DS_NODE;
              fire_next[b].ds_index = {1'b0, node_index(cur.tl[1:0], tx4[3:1], ty4[3:1])};
              fire_next[b].ds_data = {30'd0, t_depth == 3'd0, 1'b0};
            end
            if (t_depth == 3'd0) begin
              fire_next[b].tt_split0 = 1'b0;
            end
            fire_issue[b] = 1'b1;
            fire_next[b].state = S_TT_CBF_LUMA_DONE;
          end else if (cur.tsplit && (t_log2 == 3'd3) && (!cur.ds_valid || ds_ready)) begin
            // an 8x8 node split into 4x4 blocks, whose first luma flag follows
            fire_next[b].ds_valid = 1'b1;
            fire_next[b].ds_kind = DS_NODE;
            fire_next[b].ds_index = {1'b0, node_index(cur.tl[1:0], tx4[3:1], ty4[3:1])};
            fire_next[b].ds_data = {30'd0, t_depth == 3'd0, 1'b1};
            if (t_depth == 3'd0) begin
              fire_next[b].tt_split0 = 1'b1;
            end
            fire_next[b].tl = 3'd4;
            fire_next[b].tsplit = 1'b0;
            fire_next[b].cbf_cb[t_depth + 3'd1] = 1'b0;
            fire_next[b].cbf_cr[t_depth + 3'd1] = 1'b0;
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_CBF_LUMA), 1'b0);
            fire_next[b].state = S_TT_CBF_LUMA_DONE;
          end
        end

        // the luma flag is guessed set, so its residual or the QP delta starts at once
        S_TT_CBF_LUMA_DONE: begin
          fire_next[b].cbf_luma = fire_bin;
          if (!fire_bin && luma_sibling) begin
            fire_next[b].count = 5'd0;
            fire_next[b].step = 4'd0;
            fire_next[b].ts_cb = 1'b0;
            fire_next[b].ts_cr = 1'b0;
            fire_next[b].tz = cur.tz + 8'd1;
            fire_next[b].tsplit = 1'b0;
            fire_next[b].cbf_cb[t_depth] = 1'b0;
            fire_next[b].cbf_cr[t_depth] = 1'b0;
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_CBF_LUMA), 1'b0);
          end else if (qp_delta_enabled && !cur.qp_delta_coded) begin
            fire_op[b] = regular_op(8'(CTX_QP_DELTA), 1'b0);
            if (fire_bin || chroma_any) begin
              fire_issue[b] = 1'b1;
              fire_next[b].count = 5'd0;
              fire_next[b].state = S_QP_PREFIX_DONE;
            end
          end else begin
            if (ts_enabled && !cur.cu_bypass && (t_log2 == 3'd2)) begin
              fire_op[b] = regular_op(8'(CTX_TS_FLAG), 1'b0);
            end else begin
              fire_op[b] = regular_op(8'(CTX_LAST_X) + last_increment(t_log2, 2'd0, 5'd0), 1'b0);
            end
            if (fire_bin) begin
              fire_issue[b] = 1'b1;
              fire_next[b].step = 4'd0;
              fire_next[b].ts_cb = 1'b0;
              fire_next[b].ts_cr = 1'b0;
              fire_next[b].rx4 = tx4;
              fire_next[b].ry4 = ty4;
              fire_next[b].rlog2 = t_log2;
              fire_next[b].rcidx = 2'd0;
              fire_next[b].rscan = (cur.cu_intra && (t_log2 <= 3'd3)) ? mode_scan(cur.pb_mode[pb_index]) : 2'd0;
              fire_next[b].res_return = 2'd0;
              fire_next[b].rts = 1'b0;
              fire_next[b].csbf = 64'd0;
              fire_next[b].first_sb = 1'b1;
              fire_next[b].previous_c1_zero = 1'b0;
              fire_next[b].count = 5'd0;
              fire_next[b].state = (ts_enabled && !cur.cu_bypass && (t_log2 == 3'd2)) ? S_RES_TS_DONE : S_RES_LAST_X_DONE;
            end
          end
        end

        S_RES_SIG_DONE: begin
          fire_next[b].sig[cur.n] = fire_bin;
          fire_next[b].infer_dc = cur.infer_dc && !fire_bin;
          fire_next[b].n = cur.n - 4'd1;
          fire_op[b] = sig_op_next;
          if (cur.n == 4'd0) begin
            fire_next[b].ctx_set = ctx_set_start;
            fire_next[b].c1 = 2'd1;
            fire_next[b].g1_count = 4'd0;
            fire_next[b].g1_any = 1'b0;
            fire_next[b].last_g1 = 4'd0;
            fire_next[b].cursor = 5'd16;
            fire_next[b].first_sig = fire_bin ? 4'd0 : lowest_set(cur.sig);
            fire_next[b].n = (cur.sig != 16'd0) ? last_significant : 4'd0;
            fire_op[b] = regular_op(8'(CTX_GT1) + {3'd0, cur.rcidx != 2'd0, ctx_set_start, 2'd1}, 1'b0);
            if ((cur.sig != 16'd0) || fire_bin) begin
              fire_issue[b] = 1'b1;
              fire_next[b].state = S_RES_G1_DONE;
            end else begin
              fire_next[b].state = S_RES_G1_BEGIN;
            end
          end else if ((cur.n != 4'd1) || !cur.infer_dc || fire_bin) begin
            fire_issue[b] = 1'b1;
          end else begin
            fire_next[b].sig[0] = 1'b1;
            fire_next[b].state = S_RES_G1_BEGIN;
          end
        end

        S_RES_G1_DONE: begin
          fire_next[b].g1[cur.n] = fire_bin;
          if (fire_bin && !cur.g1_any) begin
            fire_next[b].g1_any = 1'b1;
            fire_next[b].last_g1 = cur.n;
          end
          if (fire_bin) begin
            fire_next[b].c1 = 2'd0;
          end else begin
            fire_next[b].c1 = c1_after_zero;
          end
          fire_next[b].g1_count = cur.g1_count + 4'd1;
          fire_next[b].cursor = {1'b0, cur.n};
          fire_next[b].state = S_RES_G1;
          if (!next_g1[4] || (cur.g1_count == 4'd7)) begin
            fire_next[b].previous_c1_zero = fire_bin || (c1_after_zero == 2'd0);
            fire_next[b].first_sb = 1'b0;
            fire_op[b] = regular_op(8'(CTX_GT2) + {5'd0, cur.rcidx != 2'd0, cur.ctx_set}, 1'b0);
            if (cur.g1_any || fire_bin) begin
              fire_issue[b] = 1'b1;
              fire_next[b].state = S_RES_G2_DONE;
            end else begin
              fire_next[b].sign_hidden = sign_hidden_now;
              fire_next[b].sign_index = sign_total;
              fire_next[b].sign_stream = 16'd0;
              fire_next[b].cursor = 5'd16;
              fire_next[b].num_sig = 5'd0;
              fire_next[b].rice = 3'd0;
              fire_next[b].parity = 1'b0;
              if (sign_total == 5'd0) begin
                fire_next[b].state = S_RES_REMAINING;
              end else begin
                fire_issue[b] = 1'b1;
                fire_op[b] = bypass_op(chunk(3'd4, sign_total), 1'b0, 1'b0, 1'b0, 1'b0);
                fire_next[b].remaining = sign_total - {2'd0, chunk(3'd4, sign_total)};
                fire_next[b].state = S_RES_SIGNS_DONE;
              end
            end
          end else begin
            fire_op[b] = regular_op(8'(CTX_GT1) + {3'd0, cur.rcidx != 2'd0, cur.ctx_set, c1_after_zero}, 1'b0);
            if (!fire_bin || (cur.c1 == 2'd0)) begin
              fire_next[b].n = next_g1[3:0];
              fire_issue[b] = 1'b1;
              fire_next[b].state = S_RES_G1_DONE;
            end
          end
        end

        S_CU_BYPASS_DONE: begin
          fire_next[b].cu_bypass = fire_bin;
          if (slice_type != 2'd2) begin
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_CU_SKIP) + {6'd0, skip_increment}, 1'b1);
            fire_next[b].state = S_CU_SKIP_DONE;
          end else if (cu_log2 == log2_min_cb) begin
            fire_next[b].cu_intra = 1'b1;
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_PART_MODE), 1'b1);
            fire_next[b].state = S_CU_PART0_DONE;
          end else begin
            fire_next[b].cu_intra = 1'b1;
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_PREV_INTRA), 1'b1);
            fire_next[b].state = S_INTRA_FLAG_DONE;
          end
        end

        S_QP_PREFIX_DONE: begin
          if (cur.count == 5'd4) begin
            fire_op[b] = bypass_op(3'd4, 1'b1, 1'b0, 1'b0, 1'b0);
          end else begin
            fire_op[b] = regular_op(8'(CTX_QP_DELTA + 1), 1'b0);
          end
          if (fire_bin) begin
            fire_next[b].count = cur.count + 5'd1;
            fire_issue[b] = 1'b1;
            if (cur.count == 5'd4) begin
              fire_next[b].remaining = 5'd0;
              fire_next[b].state = S_QP_SUFFIX_PREFIX_DONE;
            end
          end else if (cur.count == 5'd0) begin
            fire_next[b].base_level = 16'd0;
            fire_next[b].qp_delta = 7'd0;
            fire_next[b].qp_delta_coded = 1'b1;
            fire_next[b].state = S_TU_LUMA;
          end else begin
            fire_next[b].base_level = {11'd0, cur.count};
            fire_issue[b] = 1'b1;
            fire_op[b] = bypass_op(3'd1, 1'b0, 1'b0, 1'b0, 1'b0);
            fire_next[b].state = S_QP_SIGN_DONE;
          end
        end

        S_INTRA_FLAG_DONE: begin
          fire_next[b].pb_flags[cur.pb] = fire_bin;
          fire_op[b] = regular_op(8'(CTX_PREV_INTRA), 1'b1);
          if (!intra_split) begin
            fire_next[b].count = 5'd0;
            fire_next[b].value = 5'd0;
            fire_issue[b] = 1'b1;
            if (fire_bin) begin
              fire_op[b] = bypass_op(3'd2, 1'b1, 1'b1, 1'b1, 1'b1);
              fire_next[b].state = S_INTRA_MPM_DONE;
            end else begin
              fire_op[b] = bypass_op(3'd4, 1'b0, 1'b1, 1'b0, 1'b0);
              fire_next[b].state = S_INTRA_REMAINDER_DONE;
            end
          end else if (cur.pb == 2'd3) begin
            fire_next[b].pb = 2'd0;
            fire_next[b].state = S_INTRA_MODE;
          end else begin
            fire_next[b].pb = cur.pb + 2'd1;
            fire_issue[b] = 1'b1;
          end
        end

        S_PU_REF0_DONE: begin
          fire_issue[b] = 1'b1;
          fire_op[b] = regular_op(8'(CTX_MVD_GT0), 1'b1);
          fire_next[b].state = S_MVD_G0X_DONE;
          if (fire_bin && (reference_count != 4'd1)) begin
            fire_op[b] = regular_op(8'(CTX_REF_IDX + 1), 1'b1);
            fire_next[b].state = S_PU_REF1_DONE;
          end else if (cur.list && mvd_l1_zero && (cur.inter_dir == PRED_BI)) begin
            fire_issue[b] = 1'b0;
            fire_next[b].state = S_PU_MVP;
          end
        end

        S_MVD_G0X_DONE: begin
          fire_next[b].mvd_g0x = fire_bin;
          fire_next[b].mvd_g1x = 1'b0;
          fire_next[b].mvd_g1y = 1'b0;
          fire_issue[b] = 1'b1;
          fire_op[b] = regular_op(8'(CTX_MVD_GT0), 1'b1);
          fire_next[b].state = S_MVD_G0Y_DONE;
        end

        S_MVD_G0Y_DONE: begin
          fire_next[b].mvd_g0y = fire_bin;
          fire_next[b].mvd_component = 1'b0;
          fire_op[b] = regular_op(8'(CTX_MVD_GT1), 1'b1);
          if (cur.mvd_g0x) begin
            fire_issue[b] = 1'b1;
            fire_next[b].state = S_MVD_G1X_DONE;
          end else if (fire_bin) begin
            fire_issue[b] = 1'b1;
            fire_next[b].state = S_MVD_G1Y_DONE;
          end else begin
            fire_next[b].state = S_PU_MVP;
          end
        end

        S_MVD_G1X_DONE: begin
          fire_next[b].mvd_g1x = fire_bin;
          fire_op[b] = regular_op(8'(CTX_MVD_GT1), 1'b1);
          if (cur.mvd_g0y) begin
            fire_issue[b] = 1'b1;
            fire_next[b].state = S_MVD_G1Y_DONE;
          end else begin
            fire_next[b].state = S_MVD_COMPONENT;
          end
        end

        // the sign's value goes to no register, so the step after it does not wait for it
        S_MVD_SIGN_DONE: begin
          if (cur.mvd_component) begin
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_MVP_FLAG), 1'b1);
            fire_next[b].state = S_PU_MVP_DONE;
          end else begin
            fire_next[b].mvd_component = 1'b1;
            fire_next[b].state = S_MVD_COMPONENT;
          end
        end

        S_CU_SKIP_DONE: begin
          if (fire_bin) begin
            fire_next[b].cu_skip = 1'b1;
            fire_next[b].cu_merge = 1'b1;
            fire_op[b] = regular_op(8'(CTX_MERGE_IDX), 1'b1);
            if (max_merge > 3'd1) begin
              fire_issue[b] = 1'b1;
              fire_next[b].state = S_PU_MERGE_INDEX0_DONE;
            end else begin
              fire_next[b].state = S_CU_TOKEN;
            end
          end else begin
            fire_issue[b] = 1'b1;
            fire_op[b] = regular_op(8'(CTX_PRED_MODE), 1'b1);
            fire_next[b].state = S_CU_PRED_MODE_DONE;
          end
        end

        S_CU_PRED_MODE_DONE: begin
          fire_next[b].cu_intra = fire_bin;
          fire_issue[b] = 1'b1;
          if (!fire_bin || (cu_log2 == log2_min_cb)) begin
            fire_op[b] = regular_op(8'(CTX_PART_MODE), 1'b1);
            fire_next[b].state = S_CU_PART0_DONE;
          end else begin
            fire_op[b] = regular_op(8'(CTX_PREV_INTRA), 1'b1);
            fire_next[b].state = S_INTRA_FLAG_DONE;
          end
        end

        S_CU_PART0_DONE: begin
          fire_issue[b] = 1'b1;
          if (fire_bin) begin
            fire_next[b].cu_part = PART_2NX2N;
          end else if (cur.cu_intra) begin
            fire_next[b].cu_part = PART_NXN;
          end
          if (cur.cu_intra) begin
            fire_op[b] = regular_op(8'(CTX_PREV_INTRA), 1'b1);
            fire_next[b].state = S_INTRA_FLAG_DONE;
          end else if (fire_bin) begin
            fire_op[b] = regular_op(8'(CTX_MERGE_FLAG), 1'b1);
            fire_next[b].state = S_PU_MERGE_DONE;
          end else begin
            fire_op[b] = regular_op(8'(CTX_PART_MODE + 1), 1'b1);
            fire_next[b].state = S_CU_PART1_DONE;
          end
        end

        S_INTRA_CHROMA0_DONE: begin
          if (fire_bin) begin
            fire_issue[b] = 1'b1;
            fire_op[b] = bypass_op(3'd2, 1'b0, 1'b1, 1'b1, 1'b0);
            fire_next[b].state = S_INTRA_CHROMA1_DONE;
          end
        end

        S_INTRA_REMAINDER_DONE: begin
          if (cur.count + {2'd0, op_q.count} != 5'd5) begin
            fire_next[b].value = 5'((cur.value << op_q.count) | {1'b0, engine_value});
            fire_next[b].count = cur.count + {2'd0, op_q.count};
            fire_issue[b] = 1'b1;
            fire_op[b] = bypass_op(3'd1, 1'b0, 1'b1, 1'b1, 1'b0);
          end
        end

        S_RES_SIGNS_DONE: begin
          fire_next[b].sign_stream = 16'((cur.sign_stream << op_q.count) | {12'd0, engine_value});
          if ((cur.remaining == 5'd0) && remaining_due) begin
            fire_next[b].n = remaining_first[3:0];
            fire_next[b].base_level = {12'd0, remaining_base};
            fire_next[b].prefix_u = 5'd0;
            fire_next[b].suffix_value = 20'd0;
            fire_issue[b] = 1'b1;
            fire_op[b] = bypass_op(3'd4, 1'b1, 1'b0, 1'b0, 1'b0);
            fire_next[b].state = S_RES_PREFIX_DONE;
          end else if (cur.remaining == 5'd0) begin
            fire_next[b].state = S_RES_REMAINING;
          end else begin
            fire_issue[b] = 1'b1;
            fire_op[b] = bypass_op(chunk(3'd4, cur.remaining), 1'b0, 1'b0, 1'b0, 1'b0);
            fire_next[b].remaining = cur.remaining - {2'd0, chunk(3'd4, cur.remaining)};
          end
        end

        S_RES_LAST_X_DONE: begin
          fire_issue[b] = 1'b1;
          if (fire_bin && (cur.count + 5'd1 != {1'b0, cur.rlog2, 1'b0} - 5'd1)) begin
            fire_next[b].count = cur.count + 5'd1;
            fire_op[b] = regular_op(8'(CTX_LAST_X) + last_increment(cur.rlog2, cur.rcidx, cur.count + 5'd1), 1'b0);
          end else begin
            fire_next[b].prefix_x = 4'(cur.count + {4'd0, fire_bin});
            fire_next[b].count = 5'd0;
            fire_op[b] = regular_op(8'(CTX_LAST_Y) + last_increment(cur.rlog2, cur.rcidx, 5'd0), 1'b0);
            fire_next[b].state = S_RES_LAST_Y_DONE;
          end
        end

        S_RES_LAST_Y_DONE: begin
          fire_op[b] = regular_op(8'(CTX_LAST_Y) + last_increment(cur.rlog2, cur.rcidx, cur.count + 5'd1), 1'b0);
          prefix_y = 4'(cur.count + {4'd0, fire_bin});
          if (fire_bin && (cur.count + 5'd1 != {1'b0, cur.rlog2, 1'b0} - 5'd1)) begin
            fire_next[b].count = cur.count + 5'd1;
            fire_issue[b] = 1'b1;
          end else begin
            fire_next[b].prefix_y = prefix_y;
            fire_next[b].suffix_x = 3'd0;
            fire_next[b].suffix_y = 3'd0;
            if (cur.prefix_x > 4'd3) begin
              fire_issue[b] = 1'b1;
              fire_op[b] = bypass_op(3'(cur.prefix_x[3:1] - 3'd1), 1'b0, 1'b0, 1'b0, 1'b0);
              fire_next[b].state = S_RES_SUFFIX_X_DONE;
            end else if (prefix_y > 4'd3) begin
              fire_issue[b] = 1'b1;
              fire_op[b] = bypass_op(3'(prefix_y[3:1] - 3'd1), 1'b0, 1'b0, 1'b0, 1'b0);
              fire_next[b].state = S_RES_SUFFIX_Y_DONE;
            end else begin
              fire_next[b] = last_found(fire_next[b], cur.prefix_x, 3'd0, prefix_y, 3'd0);
            end
          end
        end

        S_RES_PREFIX_DONE: begin
          fire_op[b] = bypass_op(3'd4, 1'b1, 1'b0, 1'b0, 1'b0);
          if (engine_run_ones && (cur.prefix_u + 5'd4 < 5'd28)) begin
            fire_next[b].prefix_u = cur.prefix_u + 5'd4;
            fire_issue[b] = 1'b1;
          end
        end

        S_RES_SUFFIX_DONE: begin
          fire_next[b].suffix_value = 20'((cur.suffix_value << op_q.count) | {16'd0, engine_value});
          fire_next[b].suffix_bits = cur.suffix_bits - {2'd0, op_q.count};
          fire_next[b].state = S_RES_SUFFIX;
          if (cur.suffix_bits != {2'd0, op_q.count}) begin
            fire_issue[b] = 1'b1;
            fire_op[b] = bypass_op(chunk(3'd4, cur.suffix_bits - {2'd0, op_q.count}), 1'b0, 1'b0, 1'b0, 1'b0);
            fire_next[b].state = S_RES_SUFFIX_DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // context indices read for the next cycle, one for each value of the bin decoded in it
  logic [7:0]  sig_after;
  logic [7:0]  sig_last;
  logic [7:0]  sig_fourteen;
  logic [7:0]  sig_last_previous;
  logic [7:0]  csbf_previous;
  logic [7:0]  csbf_twice;
  logic [7:0]  gt1_start;
  logic [7:0]  gt1_first;
  logic [7:0]  gt1_zero;
  logic [7:0]  gt1_twice;
  logic [7:0]  gt1_fire;
  logic [7:0]  gt1_resume;
  logic [7:0]  gt2_start;
  logic [7:0]  gt2_index;
  logic        gt1_continues;
  logic        gt1_more_if_0;
  logic        gt1_more_if_1;
  logic        last_more;
  logic        last_more_after;
  logic [7:0]  last_x_next;
  logic [7:0]  last_x_after;
  logic [7:0]  last_y_first;
  logic [7:0]  last_y_second;
  logic [7:0]  last_y_next;
  logic [7:0]  last_y_after;
  logic [7:0]  cbf_chroma_index;
  logic [7:0]  cbf_luma_index;
  logic [7:0]  node_luma_index;
  logic [7:0]  luma_start;
  logic [7:0]  luma_follow;
  logic [15:0] luma_prefix;
  logic [15:0] unit_prefix;
  logic [7:0]  unit_first;
  logic [7:0]  tree_root;
  logic [7:0]  split_root;
  logic [7:0]  split_child;
  logic [7:0]  split_or_unit;
  logic [7:0]  after_bypass;
  logic [7:0]  cu_first;
  logic [7:0]  child_first;
  logic [15:0] cu_issue_next;
  logic [7:0]  unit_next;

  function automatic logic [1:0] num_units(input logic [2:0] part);
    return (part == PART_2NX2N) ? 2'd0 : ((part == PART_NXN) ? 2'd3 : 2'd1);
  endfunction

  // prefix contexts after a first last_sig_coeff_x_prefix bin, as {bin 1, bin 0}
  function automatic logic [15:0] prefix_pair(input logic [2:0] log2_size, input logic [1:0] component);
    return {8'(CTX_LAST_X) + last_increment(log2_size, component, 5'd1),
            8'(CTX_LAST_Y) + last_increment(log2_size, component, 5'd0)};
  endfunction

  always_comb begin
    logic       chroma;
    logic [2:0] grid_end;
    logic [1:0] neighbour;
    logic [1:0] neighbour_previous;
    logic       neighbour_twice;
    logic [5:0] block_twice;
    logic [3:0] position_after;
    logic [3:0] position_last;
    logic [3:0] position_fourteen;
    logic [3:0] highest_significant;
    logic       after_following;
    logic [3:0] resume;
    logic       after_resume;
    logic [1:0] c1_twice;
    logic [2:0] chroma_log2;
    logic       luma_skip;
    logic       chroma_skip;
    logic [1:0] child_level;
    logic [1:0] root_increment;
    logic [1:0] child_increment;
    logic [5:0] z_following;
    logic [2:0] x_following;
    logic [2:0] y_following;
    logic [1:0] left_following;
    logic [1:0] above_following;
    logic [1:0] following_increment;
    logic [1:0] following_child_increment;
    logic [6:0] z_carry;
    logic [6:0] size_following;
    logic       left_skip_following;
    logic       above_skip_following;

    chroma = cur.rcidx != 2'd0;
    grid_end = 3'((4'd1 << grid_log2) - 4'd1);
    block_twice = block_position(cur.rscan, grid_log2, cur.sb - 6'd2);
    neighbour = {(ys < grid_end) && cur.csbf[{3'(ys + 3'd1), xs}], (xs < grid_end) && cur.csbf[{ys, 3'(xs + 3'd1)}]};
    neighbour_previous = {(ys_previous < grid_end) && cur.csbf[{3'(ys_previous + 3'd1), xs_previous}],
                          (xs_previous < grid_end) && cur.csbf[{ys_previous, 3'(xs_previous + 3'd1)}]};
    neighbour_twice = ((block_twice[2:0] < grid_end) && cur.csbf[{block_twice[5:3], 3'(block_twice[2:0] + 3'd1)}]) ||
                      ((block_twice[5:3] < grid_end) && cur.csbf[{3'(block_twice[5:3] + 3'd1), block_twice[2:0]}]);

    // significance flags
    position_after = group_position(cur.rscan, cur.n - 4'd2);
    position_last = group_position(cur.rscan, 4'd15);
    position_fourteen = group_position(cur.rscan, 4'd14);
    sig_after = 8'(CTX_SIG) + {2'd0, sig_increment(cur.rlog2, cur.rcidx, cur.rscan, {xs, position_after[1:0]},
                                                  {ys, position_after[3:2]}, neighbour)};
    sig_last = 8'(CTX_SIG) + {2'd0, sig_increment(cur.rlog2, cur.rcidx, cur.rscan, {xs, position_last[1:0]},
                                                 {ys, position_last[3:2]}, neighbour)};
    sig_fourteen = 8'(CTX_SIG) + {2'd0, sig_increment(cur.rlog2, cur.rcidx, cur.rscan, {xs, position_fourteen[1:0]},
                                                     {ys, position_fourteen[3:2]}, neighbour)};
    sig_last_previous = 8'(CTX_SIG) + {2'd0, sig_increment(cur.rlog2, cur.rcidx, cur.rscan,
                                                          {xs_previous, position_last[1:0]},
                                                          {ys_previous, position_last[3:2]}, neighbour_previous)};
    csbf_previous = 8'(CTX_CSBF) + {6'd0, chroma, neighbour_previous != 2'd0};
    csbf_twice = 8'(CTX_CSBF) + {6'd0, chroma, neighbour_twice};

    // level flags
    highest_significant = 4'(highest_below(cur.sig, 5'd16));
    after_following = highest_below(cur.sig, {1'b0, next_g1[3:0]})[4];
    resume = 4'(highest_below(cur.sig, cur.cursor));
    after_resume = highest_below(cur.sig, {1'b0, resume})[4];
    gt1_more_if_0 = highest_below(cur.sig, {1'b0, highest_significant})[4];
    gt1_more_if_1 = gt1_more_if_0 || ((cur.sig != 16'd0) && (highest_significant != 4'd0));
    gt1_continues = after_following && (cur.g1_count != 4'd6);
    c1_twice = ((c1_after_zero == 2'd0) || (c1_after_zero == 2'd3)) ? c1_after_zero : c1_after_zero + 2'd1;
    gt1_start = 8'(CTX_GT1) + {3'd0, chroma, ctx_set_start, 2'd1};
    gt1_first = 8'(CTX_GT1) + {3'd0, chroma, ctx_set_start, 2'd2};
    gt1_zero = 8'(CTX_GT1) + {3'd0, chroma, cur.ctx_set, 2'd0};
    gt1_twice = 8'(CTX_GT1) + {3'd0, chroma, cur.ctx_set, c1_twice};
    gt2_start = 8'(CTX_GT2) + {5'd0, chroma, ctx_set_start};
    gt2_index = 8'(CTX_GT2) + {5'd0, chroma, cur.ctx_set};
    gt1_fire = (!next_g1[4] || (cur.g1_count == 4'd7)) ? gt2_index :
               8'(CTX_GT1) + {3'd0, chroma, cur.ctx_set, c1_after_zero};
    gt1_resume = (after_resume && (cur.g1_count != 4'd7)) ? 8'(CTX_GT1) + {3'd0, chroma, cur.ctx_set, c1_after_zero} :
                 gt2_index;

    // last position prefixes
    last_more = cur.count + 5'd1 != {1'b0, cur.rlog2, 1'b0} - 5'd1;
    last_more_after = cur.count + 5'd2 != {1'b0, cur.rlog2, 1'b0} - 5'd1;
    last_x_next = 8'(CTX_LAST_X) + last_increment(cur.rlog2, cur.rcidx, cur.count + 5'd1);
    last_x_after = 8'(CTX_LAST_X) + last_increment(cur.rlog2, cur.rcidx, cur.count + 5'd2);
    last_y_first = 8'(CTX_LAST_Y) + last_increment(cur.rlog2, cur.rcidx, 5'd0);
    last_y_second = 8'(CTX_LAST_Y) + last_increment(cur.rlog2, cur.rcidx, 5'd1);
    last_y_next = 8'(CTX_LAST_Y) + last_increment(cur.rlog2, cur.rcidx, cur.count + 5'd1);
    last_y_after = 8'(CTX_LAST_Y) + last_increment(cur.rlog2, cur.rcidx, cur.count + 5'd2);

    // transform tree and transform unit
    cbf_chroma_index = 8'(CTX_CBF_CHROMA) + {5'd0, t_depth};
    cbf_luma_index = 8'(CTX_CBF_LUMA) + {7'd0, t_depth == 3'd0};
    // an 8x8 node split into 4x4 blocks goes on to its first block's luma flag
    node_luma_index = (cur.tsplit && (t_log2 == 3'd3)) ? 8'(CTX_CBF_LUMA) : cbf_luma_index;
    luma_skip = ts_enabled && !cur.cu_bypass && (t_log2 == 3'd2);
    chroma_skip = ts_enabled && !cur.cu_bypass && (t_log2 <= 3'd3);
    chroma_log2 = (t_log2 > 3'd2) ? t_log2 - 3'd1 : 3'd2;
    luma_start = luma_skip ? 8'(CTX_TS_FLAG) : 8'(CTX_LAST_X) + last_increment(t_log2, 2'd0, 5'd0);
    luma_follow = (qp_delta_enabled && !cur.qp_delta_coded) ? 8'(CTX_QP_DELTA) : luma_start;
    luma_prefix = luma_skip ? {2{8'(CTX_LAST_X) + last_increment(t_log2, 2'd0, 5'd0)}} : prefix_pair(t_log2, 2'd0);
    if (cur.cbf_luma) begin
      unit_first = luma_start;
      unit_prefix = luma_prefix;
    end else begin
      unit_first = chroma_skip ? 8'(CTX_TS_FLAG + 1) : 8'(CTX_LAST_X + 15);
      unit_prefix = chroma_skip ? {2{8'(CTX_LAST_X + 15)}} : prefix_pair(chroma_log2, 2'd1);
    end
    if (tree_coded) begin
      tree_root = 8'(CTX_SPLIT_TF) + 8'(3'd5 - cu_log2);
    end else begin
      tree_root = 8'(CTX_CBF_CHROMA);
    end

    // coding quadtree and coding unit
    root_increment = {1'b0, cur.left_ctb && (cur.left_depth[0] != 2'd0)} +
                     {1'b0, cur.above_ctb && (cur.above_depth[0] != 2'd0)};
    split_root = 8'(CTX_SPLIT_CU) + {6'd0, root_increment};
    child_level = cur.level + 2'd1;
    child_increment = {1'b0, avail_left && (cur.left_depth[y8] > child_level)} +
                      {1'b0, avail_above && (cur.above_depth[x8] > child_level)};
    split_child = 8'(CTX_SPLIT_CU) + {6'd0, child_increment};
    if (slice_type != 2'd2) begin
      after_bypass = 8'(CTX_CU_SKIP) + {6'd0, skip_increment};
    end else if (node_log2 == log2_min_cb) begin
      after_bypass = 8'(CTX_PART_MODE);
    end else begin
      after_bypass = 8'(CTX_PREV_INTRA);
    end
    cu_first = bypass_enabled ? 8'(CTX_TQ_BYPASS) : after_bypass;
    if (bypass_enabled) begin
      child_first = 8'(CTX_TQ_BYPASS);
    end else if (slice_type != 2'd2) begin
      child_first = after_bypass;
    end else begin
      child_first = (node_log2 - 3'd1 == log2_min_cb) ? 8'(CTX_PART_MODE) : 8'(CTX_PREV_INTRA);
    end
    // the bin after the first one of a CU that starts in this cycle, as far as it is known here
    if (bypass_enabled) begin
      cu_issue_next = {2{after_bypass}};
    end else if (slice_type != 2'd2) begin
      cu_issue_next = {8'(CTX_MERGE_IDX), 8'(CTX_PRED_MODE)};
    end else begin
      cu_issue_next = {2{8'(CTX_PREV_INTRA)}};
    end
    unit_next = (cur.pu == num_units(cur.cu_part)) ? 8'(CTX_RQT_ROOT_CBF) : 8'(CTX_MERGE_FLAG);

    // the node after a coding unit, whose own depth the columns take in the same cycle
    z_following = cur.z + (6'd1 << (2 * (2'd3 - cur.level)));
    level_following = (z_following[1:0] != 2'd0) ? 2'd3 : ((z_following[3:2] != 2'd0) ? 2'd2 : 2'd1);
    x_following = {z_following[4], z_following[2], z_following[0]};
    y_following = {z_following[5], z_following[3], z_following[1]};
    left_following = span_mask8(cu_y8, cu_span8)[y_following] ? cur.cu_level : cur.left_depth[y_following];
    above_following = span_mask8(cu_x8, cu_span8)[x_following] ? cur.cu_level : cur.above_depth[x_following];
    following_increment = {1'b0, ((x_following != 3'd0) || cur.left_ctb) && (left_following > level_following)} +
                          {1'b0, ((y_following != 3'd0) || cur.above_ctb) && (above_following > level_following)};
    following_child_increment =
        {1'b0, ((x_following != 3'd0) || cur.left_ctb) && (cur.left_depth[y_following] > level_following + 2'd1)} +
        {1'b0, ((y_following != 3'd0) || cur.above_ctb) && (cur.above_depth[x_following] > level_following + 2'd1)};
    split_following = 8'(CTX_SPLIT_CU) + {6'd0, following_increment};

    z_carry = {1'b0, cur.z} + (7'd1 << (2 * (2'd3 - cur.level)));
    tu_last = ({1'b0, cur.tz} + (9'd1 << (2 * (3'd4 - cur.tl)))) == ({1'b0, cur.cu_z, 2'b00} + (9'd256 >> (2 * cur.cu_level)));
    size_following = 7'd64 >> level_following;
    following_visit = !z_carry[6] && ({1'b0, cur.ctb_x, 6'd0} + {7'd0, x_following, 3'd0} < pic_width) &&
                      ({cur.ctb_y, 6'd0} + {6'd0, y_following, 3'd0} < pic_height);
    following_coded = ({1'b0, cur.ctb_x, 6'd0} + {7'd0, x_following, 3'd0} + {6'd0, size_following} <= pic_width) &&
                      ({1'b0, cur.ctb_y, 6'd0} + {7'd0, y_following, 3'd0} + {6'd0, size_following} <= {1'b0, pic_height}) &&
                      (3'd6 - {1'b0, level_following} > log2_min_cb);
    left_skip_following = span_mask8(cu_y8, cu_span8)[y_following] ? cur.cu_skip : cur.left_skip[y_following];
    above_skip_following = span_mask8(cu_x8, cu_span8)[x_following] ? cur.cu_skip : cur.above_skip[x_following];
    if (bypass_enabled) begin
      following_first = 8'(CTX_TQ_BYPASS);
    end else if (slice_type != 2'd2) begin
      following_first = 8'(CTX_CU_SKIP) + {6'd0, {1'b0, ((x_following != 3'd0) || cur.left_ctb) && left_skip_following} +
                                               {1'b0, ((y_following != 3'd0) || cur.above_ctb) && above_skip_following}};
    end else begin
      following_first = (3'd6 - {1'b0, level_following} == log2_min_cb) ? 8'(CTX_PART_MODE) : 8'(CTX_PREV_INTRA);
    end
    split_or_unit = ((level_following != 2'd3) && (3'd5 - {1'b0, level_following} > log2_min_cb)) ?
                    8'(CTX_SPLIT_CU) + {6'd0, following_child_increment} : cu_first;
  end

  // context of the first bin after the last position, when the prefixes have no suffix
  function automatic logic [7:0] first_scan_index(input logic [3:0] prefix_x, input logic [3:0] prefix_y);
    logic [4:0] last_x;
    logic [4:0] last_y;
    logic [4:0] swap;
    logic [3:0] index;
    logic [3:0] position;
    logic       chroma;

    chroma = cur.rcidx != 2'd0;
    last_x = last_position(prefix_x, 3'd0);
    last_y = last_position(prefix_y, 3'd0);
    if (cur.rscan == 2'd2) begin
      swap = last_x;
      last_x = last_y;
      last_y = swap;
    end
    index = group_index(cur.rscan, last_x[1:0], last_y[1:0]);
    position = group_position(cur.rscan, index - 4'd1);
    if (index == 4'd0) begin
      return 8'(CTX_GT1) + {3'd0, chroma, (chroma || (last_x[4:2] == 3'd0) && (last_y[4:2] == 3'd0)) ? 2'd0 : 2'd2, 2'd1};
    end
    return 8'(CTX_SIG) + {2'd0, sig_increment(cur.rlog2, cur.rcidx, cur.rscan, {last_x[4:2], position[1:0]},
                                              {last_y[4:2], position[3:2]}, 2'b00)};
  endfunction

  // bin that each state issues, as {known, index} after a bin of 1 and after a bin of 0
  function automatic logic [17:0] issued_pair(input parse_state_t state);
    logic [7:0] index;
    case (state)
      S_RES_CSBF_DONE: return {1'b1, sig_last, cur.sb != 6'd1, csbf_previous};
      S_RES_LAST_X_DONE: return {1'b1, last_more ? last_x_next : last_y_first, 1'b1, last_y_first};
      S_RES_LAST_Y_DONE: return {1'b1, last_y_next, 1'b0, last_y_next};
      S_RES_TS_DONE: index = 8'(CTX_LAST_X) + last_increment(cur.rlog2, cur.rcidx, 5'd0);
      S_RES_SIG_DONE: index = (cur.n == 4'd0) ? gt1_start : sig_op_next.index;
      S_RES_G1_DONE: index = gt1_fire;
      S_TT_SPLIT_DONE: index = cbf_chroma_index;
      S_TT_CBF_CB_DONE: index = cbf_chroma_index;
      S_TT_CBF_CR_DONE: index = node_luma_index;
      S_PU_REF0_DONE: return {1'b1, (reference_count != 4'd1) ? 8'(CTX_REF_IDX + 1) : 8'(CTX_MVD_GT0), 1'b1, 8'(CTX_MVD_GT0)};
      S_MVD_G0X_DONE: index = 8'(CTX_MVD_GT0);
      S_MVD_G0Y_DONE: return {1'b1, 8'(CTX_MVD_GT1), cur.mvd_g0x, 8'(CTX_MVD_GT1)};
      S_MVD_G1X_DONE: return {cur.mvd_g0y, 8'(CTX_MVD_GT1), cur.mvd_g0y, 8'(CTX_MVD_GT1)};
      S_MVD_SIGN_DONE: return {cur.mvd_component, 8'(CTX_MVP_FLAG), cur.mvd_component, 8'(CTX_MVP_FLAG)};
      S_CU_SKIP_DONE: return {max_merge > 3'd1, 8'(CTX_MERGE_IDX), 1'b1, 8'(CTX_PRED_MODE)};
      S_CU_PRED_MODE_DONE: return {1'b1, (cu_log2 == log2_min_cb) ? 8'(CTX_PART_MODE) : 8'(CTX_PREV_INTRA),
                                   1'b1, 8'(CTX_PART_MODE)};
      S_CU_PART0_DONE: return {1'b1, cur.cu_intra ? 8'(CTX_PREV_INTRA) : 8'(CTX_MERGE_FLAG),
                               1'b1, cur.cu_intra ? 8'(CTX_PREV_INTRA) : 8'(CTX_PART_MODE + 1)};
      S_TT_CBF_LUMA_DONE: return {1'b1, luma_follow, 1'b1, luma_sibling ? 8'(CTX_CBF_LUMA) : luma_follow};
      S_QP_PREFIX_DONE: index = 8'(CTX_QP_DELTA + 1);
      S_INTRA_FLAG_DONE: index = 8'(CTX_PREV_INTRA);
      S_CU_BYPASS_DONE: index = after_bypass;
      S_TT_NODE: index = cbf_luma_index;
      S_RES_SIG: index = sig_op_current.index;
      S_RES_G1_BEGIN: index = gt1_start;
      S_TT_VISIT: index = tree_root;
      S_TT_CBF_CB: index = cbf_chroma_index;
      S_TT_CBF_CR: index = cbf_chroma_index;
      S_TU_LUMA: index = unit_first;
      S_CQT_APPLY: index = !cur.split ? after_bypass : ((node_log2 - 3'd1 > log2_min_cb) ? split_child : cu_first);
      S_CU_TOKEN: index = 8'(CTX_RQT_ROOT_CBF);
      S_PU_LIST: index = 8'(CTX_REF_IDX);
      S_PU_MVD: index = 8'(CTX_MVD_GT0);
      S_PU_MVP: index = 8'(CTX_MVP_FLAG);
      S_SAO_COMPONENT: index = (cur.sao_component == 2'd2) ? split_root : 8'(CTX_SAO_TYPE);
      S_SAO_BEGIN: index = 8'(CTX_SAO_MERGE);
      default: return 18'd0;
    endcase
    return {1'b1, index, 1'b1, index};
  endfunction

  always_comb begin
    {fire_pair_known[1], fire_pair[1], fire_pair_known[0], fire_pair[0]} = issued_pair(cur.state);

    // the bin after the one issued in the decode cycle, as the bin in decode turns out
    for (int b = 0; b < 2; b++) begin
      predict_known[b] = 2'b11;
      predict_pair[b] = '0;
    end
    case (cur.state)
      S_RES_CSBF_DONE: begin
        predict_pair[1] = {2{sig_fourteen}};
        predict_pair[0] = (cur.sb != 6'd1) ? {sig_last_previous, csbf_twice} : {2{sig_last_previous}};
        predict_known[0] = {1'b1, cur.sb != 6'd2};
      end
      S_RES_SIG_DONE: begin
        if (cur.n == 4'd0) begin
          predict_pair[0] = {2{gt1_more_if_0 ? gt1_first : gt2_start}};
          predict_pair[1] = {2{gt1_more_if_1 ? gt1_first : gt2_start}};
        end else begin
          predict_pair[0] = {2{(cur.n == 4'd1) ? gt1_start : sig_after}};
          predict_pair[1] = predict_pair[0];
        end
      end
      S_RES_SIGNS_DONE, S_RES_PREFIX_DONE, S_RES_SUFFIX_DONE: begin
        predict_pair[0] = {sig_last_previous, csbf_previous};
        predict_pair[1] = predict_pair[0];
      end
      S_RES_G1_DONE: begin
        predict_pair[0] = {2{gt1_continues ? gt1_twice : gt2_index}};
        predict_pair[1] = {2{((cur.c1 != 2'd0) || gt1_continues) ? gt1_zero : gt2_index}};
      end
      S_RES_TS_DONE: begin
        predict_pair[0] = prefix_pair(cur.rlog2, cur.rcidx);
        predict_pair[1] = predict_pair[0];
      end
      S_RES_LAST_X_DONE: begin
        predict_pair[0] = {2{last_y_second}};
        predict_pair[1] = last_more ? {last_more_after ? last_x_after : last_y_first, last_y_first} : {2{last_y_second}};
      end
      S_RES_LAST_Y_DONE: begin
        predict_pair[1] = last_more ? {2{last_y_after}} : {2{first_scan_index(cur.prefix_x, 4'(cur.count + 5'd1))}};
        predict_pair[0] = {2{first_scan_index(cur.prefix_x, cur.count[3:0])}};
        predict_known[0] = {2{(cur.prefix_x <= 4'd3) && (cur.count <= 5'd3)}};
        predict_known[1] = {2{last_more || ((cur.prefix_x <= 4'd3) && (cur.count <= 5'd2))}};
      end
      S_CU_ROOT_DONE: begin
        predict_pair[0] = {2{tree_root}};
        predict_pair[1] = predict_pair[0];
      end
      S_TT_SPLIT_DONE: begin
        predict_pair[0] = {2{cbf_chroma_index}};
        predict_pair[1] = predict_pair[0];
      end
      S_TT_CBF_CB_DONE: begin
        predict_pair[0] = {2{node_luma_index}};
        predict_pair[1] = predict_pair[0];
      end
      S_TT_CBF_CR_DONE: begin
        predict_pair[0] = (cur.tsplit && (t_log2 == 3'd3)) ? {luma_follow, 8'(CTX_CBF_LUMA)} : {2{luma_follow}};
        predict_pair[1] = predict_pair[0];
      end
      S_TT_CBF_LUMA_DONE: begin
        predict_pair[1] = (qp_delta_enabled && !cur.qp_delta_coded) ? {2{8'(CTX_QP_DELTA + 1)}} : luma_prefix;
        if (luma_sibling) begin
          predict_pair[0] = {luma_follow, 8'(CTX_CBF_LUMA)};
          predict_known[0] = {1'b1, cur.tz[1:0] != 2'd2};
        end else begin
          predict_pair[0] = predict_pair[1];
        end
      end
      S_QP_PREFIX_DONE: begin
        predict_pair[0] = {2{unit_first}};
        predict_pair[1] = {2{8'(CTX_QP_DELTA + 1)}};
      end
      S_QP_SIGN_DONE: begin
        predict_pair[0] = {2{unit_first}};
        predict_pair[1] = predict_pair[0];
      end
      S_INTRA_FLAG_DONE: begin
        predict_pair[0] = {2{8'(CTX_PREV_INTRA)}};
        predict_pair[1] = predict_pair[0];
      end
      S_CU_BYPASS_DONE: begin
        predict_pair[0] = (slice_type != 2'd2) ? {8'(CTX_MERGE_IDX), 8'(CTX_PRED_MODE)} : {2{8'(CTX_PREV_INTRA)}};
        predict_pair[1] = predict_pair[0];
      end
      S_CQT_SPLIT_DONE: begin
        predict_pair[0] = {2{cu_first}};
        predict_pair[1] = {2{split_child}};
      end
      S_CU_PART0_DONE: begin
        predict_pair[0] = {2{8'(CTX_PREV_INTRA)}};
        predict_pair[1] = predict_pair[0];
      end
      S_CU_PART1_DONE: begin
        if (cu_log2 == log2_min_cb) begin
          predict_pair[0] = {2{(cu_log2 == 3'd3) ? 8'(CTX_MERGE_FLAG) : 8'(CTX_PART_MODE + 2)}};
          predict_pair[1] = {2{8'(CTX_MERGE_FLAG)}};
        end else begin
          predict_pair[0] = {2{amp ? 8'(CTX_PART_MODE + 3) : 8'(CTX_MERGE_FLAG)}};
          predict_pair[1] = predict_pair[0];
        end
      end
      S_CU_PRED_MODE_DONE: begin
        predict_pair[0] = {8'(CTX_MERGE_FLAG), 8'(CTX_PART_MODE + 1)};
        predict_pair[1] = {2{8'(CTX_PREV_INTRA)}};
      end
      S_CU_SKIP_DONE: begin
        predict_pair[0] = {(cu_log2 == log2_min_cb) ? 8'(CTX_PART_MODE) : 8'(CTX_PREV_INTRA), 8'(CTX_PART_MODE)};
        predict_pair[1] = {2{8'(CTX_MERGE_IDX)}};
      end
      S_INTRA_CHROMA0_DONE, S_INTRA_CHROMA1_DONE: begin
        predict_pair[0] = {2{tree_root}};
        predict_pair[1] = predict_pair[0];
      end
      S_INTRA_MPM_DONE, S_INTRA_REMAINDER_DONE: begin
        predict_pair[0] = {2{8'(CTX_CHROMA_PRED)}};
        predict_pair[1] = predict_pair[0];
      end
      S_PU_REF0_DONE: begin
        predict_pair[0] = {2{8'(CTX_MVD_GT0)}};
        predict_pair[1] = predict_pair[0];
      end
      S_MVD_G0X_DONE, S_MVD_G1X_DONE: begin
        predict_pair[0] = {2{8'(CTX_MVD_GT1)}};
        predict_pair[1] = predict_pair[0];
      end
      S_MVD_G0Y_DONE: begin
        predict_pair[0] = {2{cur.mvd_g0x ? 8'(CTX_MVD_GT1) : 8'(CTX_MVP_FLAG)}};
        predict_pair[1] = {2{8'(CTX_MVD_GT1)}};
      end
      S_PU_MERGE_INDEX1_DONE, S_PU_MVP_DONE: begin
        predict_pair[0] = {2{unit_next}};
        predict_pair[1] = predict_pair[0];
      end
      S_PU_MERGE_DONE: begin
        if (slice_type != 2'd0) begin
          predict_pair[0] = {2{8'(CTX_REF_IDX)}};
        end else if ((cur.cu_level == 2'd3) && (cur.cu_part != PART_2NX2N)) begin
          predict_pair[0] = {2{8'(CTX_INTER_PRED + 4)}};
        end else begin
          predict_pair[0] = {2{8'(CTX_INTER_PRED) + {6'd0, cur.cu_level}}};
        end
        predict_pair[1] = {2{8'(CTX_MERGE_IDX)}};
      end
      default: begin
        predict_known[0] = 2'b00;
        predict_known[1] = 2'b00;
      end
    endcase

    // the bin after an issue from a waiting state, or the first bin of the state it enters
    idle_known = 2'b11;
    case (cur.state)
      S_RES_SIG: idle_pair = {2{(cur.n == 4'd0) ? gt1_start : sig_op_next.index}};
      S_RES_G1_BEGIN: idle_pair = {2{gt1_more_if_0 ? gt1_first : gt2_start}};
      S_RES_G1: idle_pair = {2{gt1_resume}};
      S_RES_REMAINING, S_RES_COMMIT, S_RES_PREFIX_DONE, S_RES_SUFFIX: idle_pair = {sig_last_previous, csbf_previous};
      S_TU_LUMA: idle_pair = unit_prefix;
      S_QP_SIGN: idle_pair = {2{unit_first}};
      S_QP_SIGN_DONE: idle_pair = unit_prefix;
      S_TT_NODE: begin
        if (cur.tsplit) begin
          idle_pair = {2{8'(CTX_CBF_LUMA)}};
        end else if ((cur.tl != 3'd4) && cur.ds_valid && !ds_ready) begin
          idle_pair = {2{cbf_luma_index}};
        end else begin
          idle_pair = {luma_follow, luma_sibling ? 8'(CTX_CBF_LUMA) : luma_follow};
        end
      end
      S_TT_VISIT, S_TT_CBF_CB: idle_pair = {2{cbf_chroma_index}};
      S_TT_CBF_CR: idle_pair = {2{node_luma_index}};
      S_TT_CBF_LUMA_DONE: idle_pair = {2{(tu_last && !chroma_any) ? split_following : 8'(CTX_CBF_LUMA)}};
      S_RES_END: idle_pair = {2{(tu_last && (!chroma_any || (cur.res_return == 2'd2))) ? split_following : 8'(CTX_CBF_LUMA)}};
      S_PU_MERGE_INDEX0_DONE, S_PU_MERGE_INDEX1_DONE: idle_pair = {2{cur.cu_skip ? split_following : unit_next}};
      S_INTRA_CHROMA0_DONE, S_INTRA_CHROMA1_DONE, S_CU_ROOT_DONE, S_CU_TOKEN: idle_pair = {2{8'(CTX_CBF_CHROMA)}};
      S_CQT_SPLIT_DONE: idle_pair = !result_bin ? cu_issue_next : {2{(cur.ds_valid && !ds_ready) ? split_child : child_first}};
      S_CQT_APPLY: idle_pair = !cur.split ? cu_issue_next : {2{(cur.ds_valid && !ds_ready) ? split_child : child_first}};
      S_CQT_ADVANCE: idle_pair = {2{split_or_unit}};
      S_CU_END: idle_pair = {2{following_coded ? split_following : following_first}};
      S_PU_REF1_DONE, S_PU_REF_BYPASS_DONE: idle_pair = {2{8'(CTX_MVD_GT0)}};
      S_MVD_COMPONENT, S_MVD_G1Y_DONE, S_MVD_SUFFIX_DONE: idle_pair = {2{8'(CTX_MVP_FLAG)}};
      S_PU_LIST: begin
        if (list_coded && (reference_count != 4'd0)) begin
          idle_pair = {(reference_count != 4'd1) ? 8'(CTX_REF_IDX + 1) : 8'(CTX_MVD_GT0), 8'(CTX_MVD_GT0)};
        end else begin
          idle_pair = {2{8'(CTX_REF_IDX)}};
        end
      end
      S_PU_MVP_DONE: idle_pair = {2{(!cur.list && (cur.inter_dir == PRED_L0)) ? unit_next : 8'(CTX_REF_IDX)}};
      S_PU_MERGE_DONE, S_PU_DIRECTION0_DONE, S_PU_DIRECTION1_DONE: idle_pair = {2{8'(CTX_REF_IDX)}};
      S_SAO_NEXT: idle_pair = {2{(cur.sao_component == 2'd2) ? split_root : 8'(CTX_SAO_TYPE)}};
      S_SAO_BEGIN, S_SAO_LEFT_DONE, S_SAO_UP_DONE: idle_pair = {2{8'(CTX_SAO_TYPE)}};
      S_CTU_TAKE, S_ABOVE_READ: idle_pair = {2{8'(CTX_SAO_MERGE)}};
      default: begin
        idle_pair = fire_pair;
        idle_known = fire_pair_known;
      end
    endcase
  end

  assign engine_start = start_due && op_idle;

  // The fire of an operation or start and the bin decision are repeated here from the engine's
  // registers, so that synthesis sees their depth in the parser and keeps them near the parser's
  // registers. Every use of the bin is qualified by the fire, which the engine's own copy also
  // takes.
  logic [7:0] decide_lps;

  assign engine_fire = !op_idle && op_ready && engine_bits_ok && !(op_q.token && !queue_space) && !engine_flush;
  assign engine_start_fire = engine_start && engine_bits_ok && !(op_q.token && !queue_space) && !engine_flush;
  assign decide_lps = ({8{engine_quarter[0]}} & op_row[7:0]) | ({8{engine_quarter[1]}} & op_row[15:8]) |
                      ({8{engine_quarter[2]}} & op_row[23:16]) | ({8{engine_quarter[3]}} & op_row[31:24]);

  always_comb begin
    case (op_q.kind)
      OP_REGULAR: engine_bin = (engine_excess < {1'b0, decide_lps}) ^ op_state[0];
      OP_TERMINATE: engine_bin = engine_excess <= 9'd1;
      default: engine_bin = 1'b0;
    endcase
  end

  assign engine_rearm = engine_flush && engine_flush_done;

  assign read_select = engine_fire && engine_bin;
  assign read_hit = read_select ? read_ready[1] && (read_index[1] == issue_op.index) :
                                  read_ready[0] && (read_index[0] == issue_op.index);
  assign waiting_next = issue && (issue_op.kind == OP_REGULAR) && !read_hit;

  always_comb begin
    if (engine_fire) begin
      read_index_next = predict_pair[engine_bin];
      read_ready_next = predict_known[engine_bin];
    end else if (op_pending) begin
      read_index_next = fire_pair;
      read_ready_next = fire_pair_known;
    end else begin
      read_index_next = idle_pair;
      read_ready_next = idle_known;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_pending <= 1'b0;
      op_idle <= 1'b1;
      op_ready <= 1'b0;
      op_q <= '0;
      read_index <= '0;
      read_ready <= 2'b00;
      context_index <= 8'd0;
      result_bin <= 1'b0;
      result_value <= 4'd0;
      result_taken <= 3'd0;
    end else begin
      // A regular bin whose context was not read ahead waits a cycle for the read, with the
      // first read port on its index. The inverse of op_pending has a register of its own, so
      // that the read index and the engine do not carry the parser's load on op_pending.
      op_idle <= !issue && (engine_fire || op_idle);
      if (issue) begin
        op_pending <= 1'b1;
        op_ready <= (issue_op.kind != OP_REGULAR) || read_hit;
        op_q <= issue_op;
      end else if (engine_fire) begin
        op_pending <= 1'b0;
      end else if (op_pending) begin
        op_ready <= 1'b1;
      end

      read_index <= read_index_next;
      read_ready <= read_ready_next;
      context_index <= waiting_next ? issue_op.index : read_index_next[0];

      if (engine_fire) begin
        result_bin <= engine_bin;
        result_value <= engine_value;
        result_taken <= engine_taken;
      end
    end
  end

  txr_dec_engine u_engine (
    .clk           (clk),
    .clk_en        (clk_en),
    .rst           (rst),
    .rbsp_data     (rbsp_data),
    .rbsp_count    (rbsp_count),
    .rbsp_last     (rbsp_last),
    .rbsp_valid    (rbsp_valid),
    .rbsp_ready    (rbsp_ready),
    .start         (engine_start),
    .flush         (engine_flush),
    .rearm         (engine_rearm),
    .flush_done    (engine_flush_done),
    .op_valid      (!op_idle && op_ready),
    .op_kind       (op_q.kind),
    .op_row        (op_row),
    .op_count      (op_q.count),
    .op_unary      (op_q.unary),
    .hold          (op_q.token && !queue_space),
    .bits_ok       (engine_bits_ok),
    .excess        (engine_excess),
    .quarter       (engine_quarter),
    .bypass_value  (engine_value),
    .taken         (engine_taken),
    .run_ones      (engine_run_ones)
  );

  // The state and rLPS row of the next bin are loaded in a unit of their own, with the table
  // lookups and a copy of the bin decision, so that synthesis maps the path from the context
  // read to these registers as one.
  txr_dec_load u_load (
    .clk              (clk),
    .rst              (rst),
    .fire             (engine_fire),
    .idle             (op_idle),
    .ready            (op_ready),
    .kind             (op_q.kind),
    .excess           (engine_excess),
    .quarter          (engine_quarter),
    .same_context     ({read_index[1] == op_q.index, read_index[0] == op_q.index}),
    .read_state       (read_state),
    .read_state_other (read_state_other),
    .op_state         (op_state),
    .op_row           (op_row),
    .next_state       (engine_state)
  );

  // working context set
  txr_ctx_init u_ctx_init (
    .init_type (init_type),
    .slice_qp  (slice_qp),
    .group     (cur.step),
    .states    (init_table)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      init_valid <= 1'b0;
      init_group <= 4'd0;
      init_states <= 112'd0;
    end else begin
      init_valid <= init_request;
      init_group <= cur.step;
      init_states <= init_table;
    end
  end

  txr_dec_contexts u_contexts (
    .clk           (clk),
    .rst           (rst),
    .read_index    (context_index),
    .read_state    (read_state),
    .other_index   (read_index[1]),
    .other_state   (read_state_other),
    .update_valid  (engine_fire && (op_q.kind == OP_REGULAR)),
    .update_index  (op_q.index),
    .update_state  (engine_state),
    .init_valid    (init_valid),
    .init_group    (init_group),
    .init_states   (init_states),
    .restore_valid (restore_valid),
    .restore_word  (restore_word),
    .restore_data  (ram_rdata),
    .save_select   (save_ahead),
    .save_data     (save_data)
  );

  // a saved word is read a cycle ahead of its write, so that the memory port is fed from a
  // register; no group of the word is initialised before the word is saved
  // The word is selected one-hot, and the step to the next word only shifts the select, so
  // that no adder or decoder sits between the parser state and the 256 select loads.
  always_comb begin
    logic [7:0] base;
    logic       advance;

    base = 8'd1;
    advance = 1'b0;
    if (cur.state == S_WPP_STORE) begin
      base = 8'd1 << cur.step[2:0];
      advance = queue_space || (cur.step != 4'd0);
    end else if (cur.state == S_SWITCH) begin
      base = 8'd1 << cur.save_step;
      advance = cur.save_needed && (cur.save_step != 3'd5) && !op_pending;
    end
    save_ahead = advance ? ((base[4:0] << 1) | {4'd0, base[7]}) : base[4:0];
  end

  always_ff @(posedge clk) begin
    save_q <= save_data;
  end

  // Each program owns 16 words of the context memory: the saved set in words 0 to 4, the
  // wavefront snapshot in 5 to 9, above skip flags in 10 and 11 and above depths in 12 to 15.
  always_comb begin
    ram_wdata = save_q;
    if ((cur.state == S_CTU_END) && cur.step[0]) begin
      ram_wdata = ram_rdata;

      // slots are selected by constant index because Yosys mis-reads a part-select
      // whose base is a concatenation on the left-hand side
      if (ram_addr[3:2] == 2'b11) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (4'(slot) == cur.ctb_x[3:0]) begin
            ram_wdata[16 * slot +: 16] = cur.above_depth;
          end
        end
      end else begin
        for (int slot = 0; slot < 32; slot++) begin
          if (5'(slot) == cur.ctb_x[4:0]) begin
            ram_wdata[8 * slot +: 8] = cur.above_skip;
          end
        end
      end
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

  txr_dec_tokens u_tokens (
    .clk               (clk),
    .rst               (rst),
    .fire              (engine_fire),
    .bin               (engine_bin),
    .kind              (op_q.kind),
    .token             (op_q.token),
    .index             (op_q.index),
    .count             (op_q.count),
    .unary             (op_q.unary),
    .end_full          (op_q.end_full),
    .end_stop          (op_q.end_stop),
    .taken             (engine_taken),
    .value             (engine_value),
    .push              (push_s),
    .push_word         (push_s_word),
    .push_second       (push_s_second),
    .push_second_word  (push_s_second_word),
    .tok_valid         (tok_valid),
    .tok_ready         (tok_ready),
    .tok_data          (tok_data),
    .queue_count       (queue_count),
    .queue_space       (queue_space),
    .accumulated_count (accumulated_count)
  );

  // most probable modes, sorted while the mode bins decode
  always_ff @(posedge clk) begin
    if ((!op_pending && (cur.state == S_INTRA_MODE)) || (engine_fire && (cur.state == S_INTRA_FLAG_DONE) && !intra_split)) begin
      mpm_candidates <= candidates;
    end
    mpm_sorted <= sorted_list(mpm_candidates);
  end

  // parser registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cur <= '0;
      cur.state <= S_SWITCH;
      cur.flushed <= 1'b1;
    end else begin
      cur <= nxt;
    end
  end

  // The engine's flush and start requests are decoded from the next parser state into
  // registers of their own, so that the state decode stays out of the bin decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_flush <= 1'b0;
      start_due <= 1'b0;
    end else begin
      // No fire-path step enters or leaves these states, so with an operation pending the
      // current state decides, and the fire path stays out of these registers.
      engine_flush <= op_pending ? ((cur.state == S_SWITCH) && !cur.flushed) : general_flush;
      start_due <= op_pending ? ((cur.state == S_CTU_TAKE) && !cur.engine_ready) : general_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (nxt.state != S_SWITCH) || nxt.desc_taken || nxt.eos_pending || !nxt.flushed ||
              (nxt.save_needed && (nxt.save_step != 3'd5)) || op_pending || issue || (queue_count > 3'd1) ||
              ((queue_count != 3'd0) && !tok_ready) || push_s || nxt.ds_valid || nxt.dw_valid;
    end
  end

  assign desc_ready = desc_accept && clk_en;
  // side information strobes
  assign ds_buf = cur.buffer;
  assign ds_ctb_valid = cur.ds_valid && (cur.ds_kind == DS_CTB);
  assign ds_program = cur.ds_data[1:0];
  assign ds_ctb_addr = cur.ds_data[13:2];
  assign ds_sdh = cur.ds_data[14];
  assign ds_cb_offset = cur.ds_data[20:15];
  assign ds_cr_offset = cur.ds_data[26:21];
  assign ds_node_valid = cur.ds_valid && ((cur.ds_kind == DS_NODE) || ((cur.ds_kind == DS_CU) && cur.ds_data[12]));
  assign ds_node_index = (cur.ds_kind == DS_CU) ? cur.ds_data[26:20] : cur.ds_index[6:0];
  assign ds_node_split = (cur.ds_kind != DS_CU) && cur.ds_data[0];
  assign ds_node_cu = (cur.ds_kind == DS_CU) || cur.ds_data[1];
  assign ds_cu_valid = cur.ds_valid && (cur.ds_kind == DS_CU);
  assign ds_cu_x8 = cur.ds_index[2:0];
  assign ds_cu_y8 = cur.ds_index[5:3];
  assign ds_cu_qp = cur.ds_data[5:0];
  assign ds_cu_intra = cur.ds_data[6];
  assign ds_cu_bypass = cur.ds_data[7];
  assign ds_cu_keep = cur.ds_data[8];
  assign ds_cu_log2 = cur.ds_data[11:9];
  assign ds_tu_valid = cur.ds_valid && (cur.ds_kind == DS_TU_LUMA);
  assign ds_tu_x4 = cur.ds_index[3:0];
  assign ds_tu_y4 = cur.ds_index[7:4];
  assign ds_tu_ts = cur.ds_data[0];
  assign ds_tu_scan = cur.ds_data[2:1];
  assign ds_tuc_valid = cur.ds_valid && (cur.ds_kind == DS_TU_CHROMA);
  assign ds_tuc_x8 = cur.ds_index[2:0];
  assign ds_tuc_y8 = cur.ds_index[5:3];
  assign ds_tuc_ts_cb = cur.ds_data[0];
  assign ds_tuc_ts_cr = cur.ds_data[1];
  assign ds_tuc_scan = cur.ds_data[3:2];
  assign ds_done_valid = cur.ds_valid && ((cur.ds_kind == DS_DONE) || (cur.ds_kind == DS_CU));
  assign ds_done_cells = (cur.ds_kind == DS_CU) ? cur.ds_data[19:13] : cur.ds_data[6:0];
  assign dw_valid = cur.dw_valid;
  assign dw_buf = cur.buffer;
  assign dw_group = cur.dw_group;
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      dw_data[16 * k +: 16] = cur.dw_mask[k] ? cur.dw_data[16 * k +: 16] : 16'd0;
    end
  end

endmodule
