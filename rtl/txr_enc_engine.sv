module txr_enc_engine (
  input  logic        clk,
  input  logic        rst,
  output logic        busy,

  input  logic        op_valid,
  output logic        op_ready,
  input  logic [1:0]  op_kind,
  input  logic        op_mps,
  input  logic [31:0] op_rlps,
  input  logic [11:0] op_shift,
  input  logic [2:0]  op_count,
  input  logic [3:0]  op_bins,

  output logic        report_valid,
  output logic [21:0] report_bits,

  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last
);

  localparam logic [1:0] OP_REGULAR = 2'd0;
  localparam logic [1:0] OP_BYPASS = 2'd1;
  localparam logic [1:0] OP_TERMINATE = 2'd2;

  // coder state
  logic [9:0]  low_q;
  logic [8:0]  range_q;
  logic        flush_q;
  logic [21:0] bits_q;

  // shifted-out bits with their carry
  logic        chunk_valid_q;
  logic        chunk_carry_q;
  logic [2:0]  chunk_count_q;
  logic [6:0]  chunk_bits_q;
  logic        chunk_final_q;

  // bit assembler
  logic [6:0]  acc_q;
  logic [2:0]  acc_count_q;
  logic        first_q;
  logic        pad_q;

  // Bytes queue here so that the coder stalls on a registered fill level, not on the release
  // logic.
  logic [3:0][10:0] event_q;
  logic [1:0]       event_head_q;
  logic [1:0]       event_tail_q;
  logic [2:0]       event_count_q;
  logic             event_push;
  logic [10:0]      event_entry;
  logic             event_valid;
  logic             event_carry;
  logic             event_has_byte;
  logic [7:0]       event_byte;
  logic             event_last;

  assign event_valid = event_count_q != '0;
  assign {event_carry, event_has_byte, event_byte, event_last} = event_q[event_head_q];

  // held byte and the run of 0xff behind it
  logic        held_q;
  logic [7:0]  held_byte_q;
  logic [15:0] run_q;

  // release order head, run, tail
  logic        head_valid_q;
  logic [7:0]  head_byte_q;
  logic [15:0] rel_run_q;
  logic [7:0]  rel_run_byte_q;
  logic        tail_valid_q;
  logic [7:0]  tail_byte_q;

  logic        out_valid_q;
  logic [7:0]  out_byte_q;
  logic        out_last_q;
  logic        skid_valid_q;
  logic [7:0]  skid_byte_q;
  logic        skid_last_q;

  // regular bin
  logic [1:0]  quarter;
  logic [7:0]  rlps;
  logic [2:0]  lps_shift;
  logic [8:0]  rmps;
  logic [10:0] lps_low;
  logic        lps;

  assign quarter = range_q[7:6];
  assign rlps = op_rlps[8*quarter +: 8];
  assign lps_shift = op_shift[3*quarter +: 3];
  assign rmps = range_q - {1'b0, rlps};
  assign lps_low = {1'b0, low_q} + {2'b0, rmps};
  assign lps = !op_mps;

  // bypass bins
  logic [14:0] byp_low;
  logic [12:0] byp_add;

  always_comb begin
    byp_add = '0;
    for (int i = 0; i < 4; i++) begin
      if (op_bins[i]) begin
        byp_add = byp_add + (13'(range_q) << i);
      end
    end
    byp_low = (15'(low_q) << op_count) + 15'(byp_add);
  end

  // terminate bin
  logic [8:0]  term_range;
  logic [10:0] term_low;

  assign term_range = range_q - 9'd2;
  assign term_low = {1'b0, low_q} + {2'b0, term_range};

  // next coder state and chunk
  logic        chunk_take;
  logic        coder_go;
  logic [9:0]  low_next;
  logic [8:0]  range_next;
  logic        carry_next;
  logic [2:0]  count_next;
  logic [6:0]  bits_next;
  logic        final_next;
  logic [10:0] sum;
  logic [16:0] shifted;

  assign coder_go = !chunk_valid_q || chunk_take;
  assign op_ready = coder_go && !flush_q;

  always_comb begin
    sum = {1'b0, low_q};
    count_next = 3'd0;
    range_next = range_q;
    final_next = 1'b0;
    if (flush_q) begin
      sum = {1'b0, low_q};
    end else if (op_kind == OP_REGULAR) begin
      if (lps) begin
        sum = lps_low;
        count_next = lps_shift;
        range_next = 9'(16'(rlps) << lps_shift);
      end else if (rmps[8]) begin
        range_next = rmps;
      end else begin
        count_next = 3'd1;
        range_next = {rmps[7:0], 1'b0};
      end
    end else if (op_kind == OP_TERMINATE) begin
      if (op_bins[0]) begin
        sum = term_low;
        count_next = 3'd7;
        range_next = 9'd256;
      end else if (term_range[8]) begin
        range_next = term_range;
      end else begin
        count_next = 3'd1;
        range_next = {term_range[7:0], 1'b0};
      end
    end
    shifted = 17'(sum) << count_next;
    low_next = shifted[9:0];
    carry_next = sum[10];
    bits_next = shifted[16:10] & ~(7'h7f << count_next);
    if (flush_q) begin
      carry_next = 1'b0;
      count_next = 3'd3;
      bits_next = {4'd0, low_q[9:8], 1'b1};
      final_next = 1'b1;
      low_next = '0;
      range_next = 9'd510;
    end else if (op_kind == OP_BYPASS) begin
      low_next = byp_low[9:0];
      range_next = range_q;
      count_next = op_count;
      carry_next = byp_low[10 + op_count];
      bits_next = {2'b00, byp_low[14:10] & ~(5'h1f << op_count)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_q <= '0;
      range_q <= 9'd510;
      flush_q <= 1'b0;
      bits_q <= '0;
      chunk_valid_q <= 1'b0;
      report_valid <= 1'b0;
      report_bits <= '0;
    end else begin
      report_valid <= 1'b0;
      if (chunk_take) begin
        chunk_valid_q <= 1'b0;
      end
      if (coder_go && (flush_q || op_valid)) begin
        low_q <= low_next;
        range_q <= range_next;
        chunk_valid_q <= 1'b1;
        bits_q <= bits_q + 22'(count_next);
        if (flush_q || (op_kind == OP_TERMINATE && !op_bins[0])) begin
          report_valid <= 1'b1;
          report_bits <= bits_q + 22'(count_next);
          bits_q <= '0;
        end
        if (flush_q) begin
          flush_q <= 1'b0;
        end else if (op_kind == OP_TERMINATE && op_bins[0]) begin
          flush_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coder_go && (flush_q || op_valid)) begin
      chunk_carry_q <= carry_next;
      chunk_count_q <= count_next;
      chunk_bits_q <= bits_next;
      chunk_final_q <= final_next;
    end
  end

  // bit assembler
  logic        event_take;
  logic        assemble_go;
  logic        in_carry;
  logic [2:0]  in_count;
  logic [6:0]  in_bits;
  logic [6:0]  count_mask;
  logic        acc_full;
  logic        carry_out;
  logic [6:0]  acc_carried;
  logic [13:0] joined;
  logic [3:0]  joined_count;
  logic [7:0]  joined_byte;
  logic [6:0]  joined_rest;

  assign assemble_go = event_count_q <= 3'd2;
  assign chunk_take = chunk_valid_q && assemble_go && !pad_q;

  always_comb begin
    in_carry = chunk_carry_q;
    in_count = chunk_count_q;
    in_bits = chunk_bits_q;
    // the first bit of a segment is never written
    if (first_q && chunk_count_q != 3'd0) begin
      in_carry = 1'b0;
      in_count = chunk_count_q - 3'd1;
      in_bits = chunk_bits_q & ~(7'h7f << in_count);
    end else if (first_q) begin
      in_carry = 1'b0;
    end

    count_mask = ~(7'h7f << acc_count_q);
    acc_full = (acc_q & count_mask) == count_mask;
    carry_out = in_carry && acc_full;
    acc_carried = in_carry ? ((acc_q + 7'd1) & count_mask) : acc_q;
    joined = (14'(acc_carried) << in_count) | 14'(in_bits);
    joined_count = 4'(acc_count_q) + 4'(in_count);
    joined_byte = 8'(joined >> (joined_count - 4'd8));
    joined_rest = 7'(joined) & ~(7'h7f << (joined_count - 4'd8));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_q <= '0;
      acc_count_q <= '0;
      first_q <= 1'b1;
      pad_q <= 1'b0;
    end else begin
      if (assemble_go && pad_q) begin
        pad_q <= 1'b0;
        acc_q <= '0;
        acc_count_q <= '0;
      end else if (chunk_take) begin
        if (first_q && chunk_count_q != 3'd0) begin
          first_q <= 1'b0;
        end
        if (chunk_final_q) begin
          first_q <= 1'b1;
          if (joined_count > 4'd8) begin
            pad_q <= 1'b1;
            acc_q <= joined_rest;
            acc_count_q <= 3'(joined_count - 4'd8);
          end else begin
            acc_q <= '0;
            acc_count_q <= '0;
          end
        end else if (joined_count >= 4'd8) begin
          acc_q <= joined_rest;
          acc_count_q <= 3'(joined_count - 4'd8);
        end else begin
          acc_q <= 7'(joined);
          acc_count_q <= 3'(joined_count);
        end
      end
    end
  end

  always_comb begin
    event_push = (assemble_go && pad_q) || chunk_take;
    if (pad_q) begin
      event_entry = {1'b0, 1'b1, 8'({acc_q, 1'b0} << (3'd7 - acc_count_q)), 1'b1};
    end else begin
      event_entry = {carry_out, joined_count >= 4'd8 || chunk_final_q,
                     joined_count >= 4'd8 ? joined_byte : 8'(joined << (4'd8 - joined_count)),
                     chunk_final_q && joined_count <= 4'd8};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_head_q <= '0;
      event_tail_q <= '0;
      event_count_q <= '0;
    end else begin
      if (event_push) begin
        event_tail_q <= event_tail_q + 2'd1;
      end
      if (event_take) begin
        event_head_q <= event_head_q + 2'd1;
      end
      if (event_push && !event_take) begin
        event_count_q <= event_count_q + 3'd1;
      end else if (event_take && !event_push) begin
        event_count_q <= event_count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_q[event_tail_q] <= event_entry;
    end
  end

  // carry resolution and release
  logic        release_go;
  logic        release_empty;
  logic        release_single;
  logic        resolve_go;
  logic        new_ff;
  logic        emit;
  logic [7:0]  emit_byte;
  logic        emit_last;
  logic        out_free;

  // The release runs while the skid register is empty, so the packer's ready reaches only the
  // two output registers.
  assign release_go = !skid_valid_q;
  assign release_empty = !head_valid_q && rel_run_q == '0 && !tail_valid_q;
  assign release_single = (head_valid_q && rel_run_q == '0 && !tail_valid_q)
                       || (!head_valid_q && rel_run_q == 16'd1 && !tail_valid_q)
                       || (!head_valid_q && rel_run_q == '0 && tail_valid_q);
  assign resolve_go = release_empty || (release_go && release_single);
  assign event_take = event_valid && resolve_go;
  assign new_ff = event_has_byte && event_byte == 8'hff && !event_last;
  assign emit = release_go && !release_empty;

  always_comb begin
    if (head_valid_q) begin
      emit_byte = head_byte_q;
      emit_last = 1'b0;
    end else if (rel_run_q != '0) begin
      emit_byte = rel_run_byte_q;
      emit_last = 1'b0;
    end else begin
      emit_byte = tail_byte_q;
      emit_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
      run_q <= '0;
      head_valid_q <= 1'b0;
      rel_run_q <= '0;
      tail_valid_q <= 1'b0;
    end else begin
      if (release_go) begin
        if (head_valid_q) begin
          head_valid_q <= 1'b0;
        end else if (rel_run_q != '0) begin
          rel_run_q <= rel_run_q - 16'd1;
        end else if (tail_valid_q) begin
          tail_valid_q <= 1'b0;
        end
      end

      if (event_take) begin
        if (event_carry) begin
          head_valid_q <= held_q;
          rel_run_q <= run_q;
          held_q <= 1'b0;
          run_q <= '0;
          if (event_has_byte && event_last) begin
            tail_valid_q <= 1'b1;
          end else if (new_ff) begin
            run_q <= 16'd1;
          end else if (event_has_byte) begin
            held_q <= 1'b1;
          end
        end else if (event_has_byte && event_last) begin
          head_valid_q <= held_q;
          rel_run_q <= run_q;
          tail_valid_q <= 1'b1;
          held_q <= 1'b0;
          run_q <= '0;
        end else if (new_ff) begin
          run_q <= run_q + 16'd1;
        end else if (event_has_byte) begin
          head_valid_q <= held_q;
          rel_run_q <= run_q;
          held_q <= 1'b1;
          run_q <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_take) begin
      if (event_carry) begin
        head_byte_q <= held_byte_q + 8'd1;
        rel_run_byte_q <= 8'h00;
      end else begin
        head_byte_q <= held_byte_q;
        rel_run_byte_q <= 8'hff;
      end
      if (event_has_byte) begin
        tail_byte_q <= event_byte;
        if (!new_ff) begin
          held_byte_q <= event_byte;
        end
      end
    end
  end

  // output and skid registers
  assign out_free = !out_valid_q || byte_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q || emit;
      skid_valid_q <= 1'b0;
    end else if (emit) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_byte_q <= skid_valid_q ? skid_byte_q : emit_byte;
      out_last_q <= skid_valid_q ? skid_last_q : emit_last;
    end
    if (emit) begin
      skid_byte_q <= emit_byte;
      skid_last_q <= emit_last;
    end
  end

  assign byte_valid = out_valid_q;
  assign byte_data = out_byte_q;
  assign byte_last = out_last_q;

  assign busy = flush_q || chunk_valid_q || pad_q || event_valid || !release_empty || out_valid_q
              || skid_valid_q;

endmodule
