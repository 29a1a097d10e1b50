module argentite_txr #(
  parameter int REQ_LANES = 2,
  parameter int TOKEN_DEPTH = 128
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_side,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [15:0]  out_side,
  output logic [127:0] out_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         stc_clk,
  input  logic         stc_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import txr_pkg::*;

  // resets
  logic core_rst;
  logic core_rst_async;
  logic reg_rst;
  logic reg_rst_async;
  logic stc_rst;
  logic stc_rst_async;

  txr_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst       (core_rst),
    .rst_async (core_rst_async)
  );

  txr_reset_sync u_reg_rst (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst       (reg_rst),
    .rst_async (reg_rst_async)
  );

  txr_reset_sync u_stc_rst (
    .clk       (stc_clk),
    .rst_n     (stc_rst_n),
    .rst       (stc_rst),
    .rst_async (stc_rst_async)
  );

  // unit channels
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [31:0]  rbsp_data;
  logic [2:0]   rbsp_count;
  logic         rbsp_last;
  logic         rbsp_valid;
  logic         rbsp_ready;
  logic [127:0] pass_data;
  logic [4:0]   pass_count;
  logic         pass_first;
  logic         pass_last;
  logic         pass_splice;
  logic [1:0]   pass_program;
  logic         pass_valid;
  logic         pass_ready;
  logic         scope_increment;

  logic         dec_tok_valid;
  logic         dec_tok_ready;
  logic [23:0]  dec_tok_data;
  logic         enc_tok_valid;
  logic         enc_tok_ready;
  logic [23:0]  enc_tok_data;
  logic         tok_not_empty;
  logic         tok_not_full;

  logic         dw_valid;
  logic         dw_ready;
  logic         dw_buf;
  logic [8:0]   dw_group;
  logic [255:0] dw_data;
  logic         ds_ready;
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
  logic         ds_pending;
  logic [1:0]   buf_free;

  logic         rr_valid;
  logic         rr_ready;
  logic         rr_buf;
  logic [8:0]   rr_group;
  logic [255:0] rr_rdata;
  logic         rr_rdata_valid;
  logic         rw_valid;
  logic         rw_ready;
  logic         rw_buf;
  logic [8:0]   rw_group;
  logic [255:0] rw_data;
  logic         rq_nz_valid;
  logic         rq_nz_buf;
  logic [8:0]   rq_nz_group;
  logic         rq_nz_value;
  logic         rq_qp_valid;
  logic         rq_qp_buf;
  logic [5:0]   rq_qp_value;
  logic         rq_done_valid;
  logic         rq_done_buf;
  logic [6:0]   rq_done_cells;

  logic         er_valid;
  logic         er_ready;
  logic         er_buf;
  logic [8:0]   er_group;
  logic [255:0] er_rdata;
  logic         er_rdata_valid;
  logic         er_release_valid;
  logic         er_release_buf;

  logic [1:0][84:0]       side_split;
  logic [1:0][84:0]       side_cu_node;
  logic [1:0][255:0]      side_ts_luma;
  logic [1:0][255:0][1:0] side_scan_luma;
  logic [1:0][63:0]       side_ts_cb;
  logic [1:0][63:0]       side_ts_cr;
  logic [1:0][63:0][1:0]  side_scan_chroma;
  logic [1:0][63:0][5:0]  side_qp_in;
  logic [1:0][63:0]       side_intra;
  logic [1:0][63:0]       side_bypass;
  logic [1:0][63:0]       side_keep;
  logic [1:0][383:0]      side_nz;
  logic [1:0][5:0]        side_qp_out;
  logic [1:0][1:0]        side_program;
  logic [1:0][11:0]       side_ctb_addr;
  logic [1:0]             side_sdh;
  logic [1:0][5:0]        side_cb_offset;
  logic [1:0][5:0]        side_cr_offset;
  logic [1:0][6:0]        dec_done;
  logic [1:0][6:0]        rq_done;

  logic         qp_req_valid;
  logic         qp_req_ready;
  logic [1:0]   qp_req_program;
  logic         qp_valid;
  logic [5:0]   qp_value;
  logic         bits_valid;
  logic         bits_ready;
  logic [1:0]   bits_program;
  logic [21:0]  bits_count;
  logic [5:0]   bits_qp;
  logic         tick_take;
  logic [15:0]  tick_count;
  logic         tick_pending;

  logic         sd_valid;
  logic         sd_ready;
  logic [31:0]  sd_data;
  logic [2:0]   sd_count;
  logic         sd_last;

  logic         unpack_busy;
  logic         pack_busy;
  logic         rc_busy;
  logic         dec_busy;
  logic         rq_busy;
  logic         cub_busy;
  logic         enc_busy;

  // register block
  logic         core_req;
  logic         core_req_write;
  logic [7:0]   core_req_addr;
  logic [23:0]  core_req_wdata;
  logic         core_done;
  logic [31:0]  core_done_rdata;
  logic [3:0]              rc_mode;
  logic [3:0][5:0]         rc_fixed_qp;
  logic [3:0][5:0]         rc_qp_min;
  logic [3:0][5:0]         rc_qp_max;
  logic [3:0][23:0]        rc_drain;
  logic [3:0][4:0]         rc_shift;
  logic                    log_pop;
  logic                    log_valid;
  logic                    log_overflow;
  logic [1:0]              log_program;
  logic [5:0]              log_qp;
  logic [21:0]             log_bits;
  logic [23:0]             log_fullness;
  logic [3:0][23:0]        fullness;

  // regional clocks
  logic io_clk;
  logic dec_clk;
  logic rqb_clk;
  logic enc_clk;
  logic io_clk_en;
  logic dec_clk_en;
  logic rqb_clk_en;
  logic enc_clk_en;

  txr_clock_ctrl #(
    .IO_WAKES  (9),
    .DEC_WAKES (3),
    .RQB_WAKES (6),
    .ENC_WAKES (2)
  ) u_clk (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .io_wake    ({in_valid, unpack_busy, pack_busy, rc_busy, tick_pending,
                  bits_valid, qp_req_valid, sd_valid, log_pop}),
    .dec_wake   ({dec_busy, desc_valid, rbsp_valid}),
    .rqb_wake   ({rq_busy, cub_busy, dw_valid, ds_pending, er_valid, er_release_valid}),
    .enc_wake   ({enc_busy, tok_not_empty}),
    .io_clk     (io_clk),
    .dec_clk    (dec_clk),
    .rqb_clk    (rqb_clk),
    .enc_clk    (enc_clk),
    .io_clk_en  (io_clk_en),
    .dec_clk_en (dec_clk_en),
    .rqb_clk_en (rqb_clk_en),
    .enc_clk_en (enc_clk_en)
  );

  // io region
  txr_unpack u_unpack (
    .clk             (io_clk),
    .rst             (core_rst),
    .clk_en          (io_clk_en),
    .in_data         (in_data),
    .in_side         (in_side[8:0]),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .desc_data       (desc_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .rbsp_data       (rbsp_data),
    .rbsp_count      (rbsp_count),
    .rbsp_last       (rbsp_last),
    .rbsp_valid      (rbsp_valid),
    .rbsp_ready      (rbsp_ready),
    .pass_data       (pass_data),
    .pass_count      (pass_count),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .pass_splice     (pass_splice),
    .pass_program    (pass_program),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .scope_increment (scope_increment),
    .busy            (unpack_busy)
  );

  txr_pack u_pack (
    .clk          (io_clk),
    .clk_en       (io_clk_en),
    .rst          (core_rst),
    .busy         (pack_busy),
    .pass_valid   (pass_valid),
    .pass_ready   (pass_ready),
    .pass_data    (pass_data),
    .pass_count   (pass_count),
    .pass_first   (pass_first),
    .pass_last    (pass_last),
    .pass_splice  (pass_splice),
    .pass_program (pass_program),
    .sd_valid     (sd_valid),
    .sd_ready     (sd_ready),
    .sd_data      (sd_data),
    .sd_count     (sd_count),
    .sd_last      (sd_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_side     (out_side),
    .out_data     (out_data)
  );

  txr_rate_ctrl u_rc (
    .clk            (io_clk),
    .rst            (core_rst),
    .clk_en         (io_clk_en),
    .bits_valid     (bits_valid),
    .bits_ready     (bits_ready),
    .bits_program   (bits_program),
    .bits_count     (bits_count),
    .qp_req_valid   (qp_req_valid),
    .qp_req_ready   (qp_req_ready),
    .qp_req_program (qp_req_program),
    .qp_valid       (qp_valid),
    .qp_value       (qp_value),
    .tick_take      (tick_take),
    .tick_count     (tick_count),
    .tick_pending   (tick_pending),
    .rc_mode        (rc_mode),
    .rc_fixed_qp    (rc_fixed_qp),
    .rc_qp_min      (rc_qp_min),
    .rc_qp_max      (rc_qp_max),
    .rc_drain       (rc_drain),
    .rc_shift       (rc_shift),
    .log_pop        (log_pop),
    .log_valid      (log_valid),
    .log_overflow   (log_overflow),
    .log_program    (log_program),
    .log_qp         (log_qp),
    .log_bits       (log_bits),
    .log_fullness   (log_fullness),
    .fullness       (fullness),
    .busy           (rc_busy)
  );

  // dec region
  txr_cabac_dec u_dec (
    .clk        (dec_clk),
    .clk_en     (dec_clk_en),
    .rst        (core_rst),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .rbsp_data  (rbsp_data),
    .rbsp_count (rbsp_count),
    .rbsp_last  (rbsp_last),
    .rbsp_valid (rbsp_valid),
    .rbsp_ready (rbsp_ready),
    .tok_valid  (dec_tok_valid),
    .tok_ready  (dec_tok_ready),
    .tok_data   (dec_tok_data),
    .dw_valid   (dw_valid),
    .dw_ready   (dw_ready),
    .dw_buf     (dw_buf),
    .dw_group   (dw_group),
    .dw_data    (dw_data),
    .ds_ready   (ds_ready),
    .ds_buf     (ds_buf),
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
    .buf_free   (buf_free),
    .busy       (dec_busy)
  );

  txr_token_fifo #(
    .DEPTH (TOKEN_DEPTH)
  ) u_tok (
    .clk       (core_clk),
    .rst       (core_rst),
    .wr_clk    (dec_clk),
    .wr_valid  (dec_tok_valid),
    .wr_ready  (dec_tok_ready),
    .wr_data   (dec_tok_data),
    .rd_clk    (enc_clk),
    .rd_valid  (enc_tok_valid),
    .rd_ready  (enc_tok_ready),
    .rd_data   (enc_tok_data),
    .not_empty (tok_not_empty),
    .not_full  (tok_not_full)
  );

  // the buffer takes a side write in every cycle that its clock runs
  assign ds_ready = rqb_clk_en;
  assign ds_pending = ds_ctb_valid || ds_node_valid || ds_cu_valid || ds_tu_valid || ds_tuc_valid || ds_done_valid;

  // rqb region
  txr_cu_buffer u_cub (
    .clk              (rqb_clk),
    .clk_en           (rqb_clk_en),
    .rst              (core_rst),
    .busy             (cub_busy),
    .dw_valid         (dw_valid),
    .dw_ready         (dw_ready),
    .dw_buf           (dw_buf),
    .dw_group         (dw_group),
    .dw_data          (dw_data),
    .rr_valid         (rr_valid),
    .rr_ready         (rr_ready),
    .rr_buf           (rr_buf),
    .rr_group         (rr_group),
    .rr_rdata         (rr_rdata),
    .rr_rdata_valid   (rr_rdata_valid),
    .rw_valid         (rw_valid),
    .rw_ready         (rw_ready),
    .rw_buf           (rw_buf),
    .rw_group         (rw_group),
    .rw_data          (rw_data),
    .er_valid         (er_valid),
    .er_ready         (er_ready),
    .er_buf           (er_buf),
    .er_group         (er_group),
    .er_rdata         (er_rdata),
    .er_rdata_valid   (er_rdata_valid),
    .ds_buf           (ds_buf),
    .ds_ctb_valid     (ds_ctb_valid),
    .ds_ctb_addr      (ds_ctb_addr),
    .ds_program       (ds_program),
    .ds_sdh           (ds_sdh),
    .ds_cb_offset     (ds_cb_offset),
    .ds_cr_offset     (ds_cr_offset),
    .ds_node_valid    (ds_node_valid),
    .ds_node_index    (ds_node_index),
    .ds_node_split    (ds_node_split),
    .ds_node_cu       (ds_node_cu),
    .ds_cu_valid      (ds_cu_valid),
    .ds_cu_x8         (ds_cu_x8),
    .ds_cu_y8         (ds_cu_y8),
    .ds_cu_log2       (ds_cu_log2),
    .ds_cu_qp         (ds_cu_qp),
    .ds_cu_intra      (ds_cu_intra),
    .ds_cu_bypass     (ds_cu_bypass),
    .ds_cu_keep       (ds_cu_keep),
    .ds_tu_valid      (ds_tu_valid),
    .ds_tu_x4         (ds_tu_x4),
    .ds_tu_y4         (ds_tu_y4),
    .ds_tu_ts         (ds_tu_ts),
    .ds_tu_scan       (ds_tu_scan),
    .ds_tuc_valid     (ds_tuc_valid),
    .ds_tuc_x8        (ds_tuc_x8),
    .ds_tuc_y8        (ds_tuc_y8),
    .ds_tuc_ts_cb     (ds_tuc_ts_cb),
    .ds_tuc_ts_cr     (ds_tuc_ts_cr),
    .ds_tuc_scan      (ds_tuc_scan),
    .ds_done_valid    (ds_done_valid),
    .ds_done_cells    (ds_done_cells),
    .rq_nz_valid      (rq_nz_valid),
    .rq_nz_buf        (rq_nz_buf),
    .rq_nz_group      (rq_nz_group),
    .rq_nz_value      (rq_nz_value),
    .rq_qp_valid      (rq_qp_valid),
    .rq_qp_buf        (rq_qp_buf),
    .rq_qp_value      (rq_qp_value),
    .rq_done_valid    (rq_done_valid),
    .rq_done_buf      (rq_done_buf),
    .rq_done_cells    (rq_done_cells),
    .er_release_valid (er_release_valid),
    .er_release_buf   (er_release_buf),
    .buf_free         (buf_free),
    .side_split       (side_split),
    .side_cu_node     (side_cu_node),
    .side_ts_luma     (side_ts_luma),
    .side_scan_luma   (side_scan_luma),
    .side_ts_cb       (side_ts_cb),
    .side_ts_cr       (side_ts_cr),
    .side_scan_chroma (side_scan_chroma),
    .side_qp_in       (side_qp_in),
    .side_intra       (side_intra),
    .side_bypass      (side_bypass),
    .side_keep        (side_keep),
    .side_nz          (side_nz),
    .side_qp_out      (side_qp_out),
    .side_program     (side_program),
    .side_ctb_addr    (side_ctb_addr),
    .side_sdh         (side_sdh),
    .side_cb_offset   (side_cb_offset),
    .side_cr_offset   (side_cr_offset),
    .dec_done         (dec_done),
    .rq_done          (rq_done)
  );

  txr_requant #(
    .REQ_LANES (REQ_LANES)
  ) u_rq (
    .clk              (rqb_clk),
    .clk_en           (rqb_clk_en),
    .rst              (core_rst),
    .busy             (rq_busy),
    .qp_req_valid     (qp_req_valid),
    .qp_req_ready     (qp_req_ready),
    .qp_req_program   (qp_req_program),
    .qp_valid         (qp_valid),
    .qp_value         (qp_value),
    .rr_valid         (rr_valid),
    .rr_ready         (rr_ready),
    .rr_buf           (rr_buf),
    .rr_group         (rr_group),
    .rr_rdata         (rr_rdata),
    .rr_rdata_valid   (rr_rdata_valid),
    .rw_valid         (rw_valid),
    .rw_ready         (rw_ready),
    .rw_buf           (rw_buf),
    .rw_group         (rw_group),
    .rw_data          (rw_data),
    .rq_nz_valid      (rq_nz_valid),
    .rq_nz_buf        (rq_nz_buf),
    .rq_nz_group      (rq_nz_group),
    .rq_nz_value      (rq_nz_value),
    .rq_qp_valid      (rq_qp_valid),
    .rq_qp_buf        (rq_qp_buf),
    .rq_qp_value      (rq_qp_value),
    .rq_done_valid    (rq_done_valid),
    .rq_done_buf      (rq_done_buf),
    .rq_done_cells    (rq_done_cells),
    .buf_free         (buf_free),
    .dec_done         (dec_done),
    .rq_done          (rq_done),
    .side_split       (side_split),
    .side_cu_node     (side_cu_node),
    .side_scan_luma   (side_scan_luma),
    .side_scan_chroma (side_scan_chroma),
    .side_qp_in       (side_qp_in),
    .side_intra       (side_intra),
    .side_bypass      (side_bypass),
    .side_keep        (side_keep),
    .side_nz          (side_nz),
    .side_program     (side_program),
    .side_sdh         (side_sdh),
    .side_cb_offset   (side_cb_offset),
    .side_cr_offset   (side_cr_offset)
  );

  // enc region
  txr_cabac_enc u_enc (
    .clk              (enc_clk),
    .clk_en           (enc_clk_en),
    .rst              (core_rst),
    .busy             (enc_busy),
    .tok_valid        (enc_tok_valid),
    .tok_ready        (enc_tok_ready),
    .tok_data         (enc_tok_data),
    .er_valid         (er_valid),
    .er_ready         (er_ready),
    .er_buf           (er_buf),
    .er_group         (er_group),
    .er_rdata         (er_rdata),
    .er_rdata_valid   (er_rdata_valid),
    .er_release_valid (er_release_valid),
    .er_release_buf   (er_release_buf),
    .er_release_ready (rqb_clk_en),
    .side_split       (side_split),
    .side_ts_luma     (side_ts_luma),
    .side_scan_luma   (side_scan_luma),
    .side_ts_cb       (side_ts_cb),
    .side_ts_cr       (side_ts_cr),
    .side_scan_chroma (side_scan_chroma),
    .side_nz          (side_nz),
    .side_qp_out      (side_qp_out),
    .rq_done          (rq_done),
    .bits_valid       (bits_valid),
    .bits_ready       (bits_ready),
    .bits_program     (bits_program),
    .bits_count       (bits_count),
    .bits_qp          (bits_qp),
    .sd_valid         (sd_valid),
    .sd_ready         (sd_ready),
    .sd_data          (sd_data),
    .sd_count         (sd_count),
    .sd_last          (sd_last)
  );

  // ungated branch
  txr_stc_ticks u_stc (
    .stc_clk       (stc_clk),
    .stc_rst       (stc_rst),
    .stc_rst_async (stc_rst_async),
    .clk           (core_clk),
    .rst           (core_rst),
    .tick_take     (tick_take),
    .tick_count    (tick_count),
    .tick_pending  (tick_pending)
  );

  txr_reg_port u_reg_port (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .rst_async      (reg_rst_async),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[23:0]),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req            (core_req),
    .req_write      (core_req_write),
    .req_addr       (core_req_addr),
    .req_wdata      (core_req_wdata),
    .done           (core_done),
    .done_rdata     (core_done_rdata),
    .core_rst_async (core_rst_async)
  );

  txr_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .req             (core_req),
    .req_write       (core_req_write),
    .req_addr        (core_req_addr),
    .req_wdata       (core_req_wdata),
    .done            (core_done),
    .done_rdata      (core_done_rdata),
    .clock_enables   ({enc_clk_en, rqb_clk_en, dec_clk_en, io_clk_en}),
    .io_clk_en       (io_clk_en),
    .scope_increment (scope_increment),
    .log_valid       (log_valid),
    .log_overflow    (log_overflow),
    .log_program     (log_program),
    .log_qp          (log_qp),
    .log_bits        (log_bits),
    .log_fullness    (log_fullness),
    .log_pop         (log_pop),
    .fullness        (fullness),
    .rc_mode         (rc_mode),
    .rc_fixed_qp     (rc_fixed_qp),
    .rc_qp_min       (rc_qp_min),
    .rc_qp_max       (rc_qp_max),
    .rc_drain        (rc_drain),
    .rc_shift        (rc_shift)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
