module txr_cycle_account (
  input  logic       clk,
  input  logic       in_beat,
  input  logic       out_beat,

  input  logic       dec_clk_en,
  input  logic       dec_fire,
  input  logic [1:0] dec_kind,
  input  logic       dec_pending,
  input  logic       dec_ready,
  input  logic       dec_token,
  input  logic       dec_queue_space,
  input  logic       dec_bits_ok,
  input  logic       dec_flush,
  input  logic       dec_start_due,
  input  logic [6:0] dec_state,
  input  logic       dec_issue,
  input  logic       dec_issue_regular,
  input  logic [7:0] dec_issue_index,
  input  logic       dec_read_select,
  input  logic [1:0] dec_read_ready,
  input  logic [7:0] dec_read_index0,
  input  logic [7:0] dec_read_index1,
  input  logic [1:0] dec_buf_free,
  input  logic       dec_next_buffer,
  input  logic       dec_ds_wait,
  input  logic       dec_dw_wait,
  input  logic       dec_save_needed,

  input  logic       rq_busy,
  input  logic       enc_clk_en,
  input  logic       enc_go,
  input  logic       enc_tok_valid,
  input  logic       enc_tree_busy
);

  // codes of the parser states named in the table, given by the build script from the decoder
  localparam int S_SWITCH = `STATE_S_SWITCH;
  localparam int S_CTU_TAKE = `STATE_S_CTU_TAKE;
  localparam int S_ABOVE_READ = `STATE_S_ABOVE_READ;
  localparam int S_CTU_END = `STATE_S_CTU_END;
  localparam int S_WPP_STORE = `STATE_S_WPP_STORE;

  typedef enum int {
    C_REGULAR,
    C_BYPASS,
    C_READ_UNPREDICTED,
    C_READ_MISPREDICTED,
    C_PARSER_GAP,
    C_CU_BUFFER_PORT,
    C_CU_BUFFER_FREE,
    C_TOKEN_QUEUE,
    C_INPUT_BITS,
    C_SWITCH,
    C_CTB_BOUNDARY,
    C_DECODER_IDLE,
    C_HEAD,
    C_TAIL,
    C_COUNT
  } cause_t;

  localparam string NAMES [C_COUNT] = '{
    "regular bin decoded",
    "bypass run or terminate decoded",
    "context read wait, not predicted",
    "context read wait, predicted wrong",
    "parser gap between syntax elements",
    "CU buffer side or group write wait",
    "CU buffer wait (next buffer not released)",
    "token FIFO full (encoder behind)",
    "input bits not ready",
    "program switch and segment start",
    "CTB boundary (neighbour line, end of CTB)",
    "decoder clock stopped",
    "pipeline fill before the first bin",
    "pipeline drain after the last bin"
  };

  longint total [C_COUNT];
  longint pending [C_COUNT];
  longint snapshot [C_COUNT];
  longint gap_state [128];
  longint gap_pending [128];
  longint gap_snapshot [128];
  longint cycles;
  longint window_cycles;
  longint fires;
  longint fires_snapshot;
  longint queue_rq_busy;
  longint free_rq_busy;
  longint free_snapshot_rq;
  longint queue_snapshot_rq;
  longint enc_ops;
  longint enc_snapshot;
  bit     started;
  bit     fired_once;
  bit     miss_unpredicted;

  cause_t cause;

  always_comb begin
    if (!dec_clk_en) begin
      cause = C_DECODER_IDLE;
    end else if (dec_fire) begin
      cause = (dec_kind == 2'd0) ? C_REGULAR : C_BYPASS;
    end else if (dec_flush || (dec_state == 7'(S_SWITCH))) begin
      cause = C_SWITCH;
    end else if ((dec_state == 7'(S_CTU_TAKE)) && !dec_buf_free[dec_next_buffer]) begin
      cause = C_CU_BUFFER_FREE;
    end else if ((dec_state == 7'(S_CTU_TAKE)) || (dec_state == 7'(S_ABOVE_READ)) ||
                 (dec_state == 7'(S_CTU_END)) || (dec_state == 7'(S_WPP_STORE))) begin
      cause = (dec_state == 7'(S_CTU_TAKE)) && !dec_queue_space ? C_TOKEN_QUEUE : C_CTB_BOUNDARY;
    end else if (dec_pending && dec_token && !dec_queue_space) begin
      cause = C_TOKEN_QUEUE;
    end else if (dec_pending && !dec_ready) begin
      cause = miss_unpredicted ? C_READ_UNPREDICTED : C_READ_MISPREDICTED;
    end else if (dec_pending && !dec_bits_ok) begin
      cause = C_INPUT_BITS;
    end else if (!dec_pending && (dec_ds_wait || dec_dw_wait)) begin
      cause = C_CU_BUFFER_PORT;
    end else if (!dec_pending && !dec_queue_space) begin
      cause = C_TOKEN_QUEUE;
    end else begin
      cause = C_PARSER_GAP;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_clk_en && dec_issue && dec_issue_regular) begin
      miss_unpredicted <= dec_read_select ? !dec_read_ready[1] : !dec_read_ready[0];
    end

    cycles <= cycles + 1;
    if (in_beat && !started) begin
      started <= 1'b1;
    end

    if (started || in_beat) begin
      window_cycles <= window_cycles + 1;
      if (!fired_once && !(dec_clk_en && dec_fire)) begin
        pending[C_HEAD] <= pending[C_HEAD] + 1;
      end else begin
        pending[cause] <= pending[cause] + 1;
      end
      if (cause == C_PARSER_GAP) begin
        gap_pending[dec_state] <= gap_pending[dec_state] + 1;
      end
      if ((cause == C_TOKEN_QUEUE) && rq_busy) begin
        queue_rq_busy <= queue_rq_busy + 1;
      end
      if ((cause == C_CU_BUFFER_FREE) && rq_busy) begin
        free_rq_busy <= free_rq_busy + 1;
      end
      if (enc_clk_en && enc_go) begin
        enc_ops <= enc_ops + 1;
      end

      // the causes since the last bin count once a later bin shows that decoding went on
      if (dec_clk_en && dec_fire) begin
        fired_once <= 1'b1;
        fires <= fires + 1;
        for (int c = 0; c < C_COUNT; c++) begin
          if (cause_t'(c) == cause) begin
            total[c] <= total[c] + pending[c] + ((c == C_HEAD) ? 0 : 1);
          end else begin
            total[c] <= total[c] + pending[c];
          end
          pending[c] <= 0;
        end
        for (int s = 0; s < 128; s++) begin
          gap_state[s] <= gap_state[s] + gap_pending[s];
          gap_pending[s] <= 0;
        end
      end
    end

    // The window ends at the last output beat, so each beat takes a copy with the cycles since
    // the last bin as drain.
    if (out_beat) begin
      for (int c = 0; c < C_COUNT; c++) begin
        snapshot[c] = total[c];
      end
      for (int c = 0; c < C_COUNT; c++) begin
        snapshot[C_TAIL] = snapshot[C_TAIL] + pending[c];
      end
      for (int s = 0; s < 128; s++) begin
        gap_snapshot[s] = gap_state[s];
      end
      fires_snapshot = fires;
      free_snapshot_rq = free_rq_busy;
      queue_snapshot_rq = queue_rq_busy;
      enc_snapshot = enc_ops;
    end
  end

  initial begin
    for (int c = 0; c < C_COUNT; c++) begin
      total[c] = 0;
      pending[c] = 0;
      snapshot[c] = 0;
    end
    for (int s = 0; s < 128; s++) begin
      gap_state[s] = 0;
      gap_pending[s] = 0;
      gap_snapshot[s] = 0;
    end
    cycles = 0;
    window_cycles = 0;
    fires = 0;
    fires_snapshot = 0;
    queue_rq_busy = 0;
    free_rq_busy = 0;
    free_snapshot_rq = 0;
    queue_snapshot_rq = 0;
    enc_ops = 0;
    enc_snapshot = 0;
    started = 1'b0;
    fired_once = 1'b0;
    miss_unpredicted = 1'b0;
  end

  final begin
    longint sum;
    sum = 0;
    for (int c = 0; c < C_COUNT; c++) begin
      sum += snapshot[c];
    end
    $display("ACCOUNT window %0d cycles, decoder operations %0d, encoder operations %0d", sum, fires_snapshot,
             enc_snapshot);
    for (int c = 0; c < C_COUNT; c++) begin
      $display("ACCOUNT %-44s %6d  %5.1f%%", NAMES[c], snapshot[c], 100.0 * real'(snapshot[c]) / real'(sum));
    end
    $display("ACCOUNT CU buffer waits with the requantizer busy %0d, token FIFO waits with it busy %0d",
             free_snapshot_rq, queue_snapshot_rq);
    for (int s = 0; s < 128; s++) begin
      if (gap_snapshot[s] != 0) begin
        $display("GAP state %0d %0d", s, gap_snapshot[s]);
      end
    end
  end

endmodule

bind argentite_txr txr_cycle_account u_cycle_account (
  .clk               (core_clk),
  .in_beat           (in_valid && in_ready),
  .out_beat          (out_valid && out_ready),
  .dec_clk_en        (dec_clk_en),
  .dec_fire          (u_dec.engine_fire),
  .dec_kind          (u_dec.op_q.kind),
  .dec_pending       (u_dec.op_pending),
  .dec_ready         (u_dec.op_ready),
  .dec_token         (u_dec.op_q.token),
  .dec_queue_space   (u_dec.queue_space),
  .dec_bits_ok       (u_dec.engine_bits_ok),
  .dec_flush         (u_dec.engine_flush),
  .dec_start_due     (u_dec.start_due),
  .dec_state         (u_dec.cur.state),
  .dec_issue         (u_dec.issue),
  .dec_issue_regular (u_dec.issue_op.kind == 2'd0),
  .dec_issue_index   (u_dec.issue_op.index),
  .dec_read_select   (u_dec.read_select),
  .dec_read_ready    (u_dec.read_ready),
  .dec_read_index0   (u_dec.read_index[0]),
  .dec_read_index1   (u_dec.read_index[1]),
  .dec_buf_free      (u_dec.buf_free),
  .dec_next_buffer   (u_dec.cur.next_buffer),
  .dec_ds_wait       (u_dec.cur.ds_valid && !u_dec.ds_ready),
  .dec_dw_wait       (u_dec.cur.dw_valid && !u_dec.dw_ready),
  .dec_save_needed   (u_dec.cur.save_needed),
  .rq_busy           (u_rq.busy),
  .enc_clk_en        (enc_clk_en),
  .enc_go            (u_enc.p0_go),
  .enc_tok_valid     (u_enc.tok_valid),
  .enc_tree_busy     (u_enc.tree_busy)
);
