module txr_dec_engine (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        rst,

  input  logic [31:0] rbsp_data,
  input  logic [2:0]  rbsp_count,
  input  logic        rbsp_last,
  input  logic        rbsp_valid,
  output logic        rbsp_ready,

  input  logic        start,
  input  logic        flush,
  input  logic        rearm,
  output logic        flush_done,

  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [31:0] op_row,
  input  logic [2:0]  op_count,
  input  logic        op_unary,
  input  logic        hold,
  output logic        bits_ok,
  output logic [8:0]  excess,
  output logic [3:0]  quarter,
  output logic [3:0]  bypass_value,
  output logic [2:0]  taken,
  output logic        run_ones
);

  localparam logic [1:0] OP_REGULAR = 2'd0;
  localparam logic [1:0] OP_BYPASS = 2'd1;
  localparam logic [1:0] OP_TERMINATE = 2'd2;

  logic [63:0] bit_buffer;
  logic [6:0]  bit_count;
  logic        last_seen;
  logic [8:0]  range_q;
  logic [8:0]  offset_q;
  logic [8:0]  excess_q;
  logic [3:0]  quarter_q;

  logic        op_fire;
  logic        start_fire;
  logic [3:0]  consumed;
  logic [8:0]  range_next;
  logic [8:0]  offset_next;
  logic [8:0]  excess_next;
  logic        accept;
  logic [63:0] incoming;
  logic [63:0] merged;

  assign excess = excess_q;
  assign quarter = quarter_q;
  assign op_fire = op_valid && bits_ok && !hold && !flush;
  assign start_fire = start && bits_ok && !hold && !flush;
  assign flush_done = last_seen;

  // regular bin
  logic [9:0] lps_margin;
  logic [7:0] range_lps;
  logic [8:0] range_mps;
  logic       is_lps;
  logic [8:0] lps_offset;
  logic [2:0] lps_shift;
  logic [8:0] regular_range;
  logic [8:0] regular_offset;
  logic [8:0] regular_excess;
  logic [2:0] regular_shift;

  // the quarter of the range is held one-hot beside the range, so that the rLPS pick
  // is one and-or level behind a register of its own
  assign range_lps = ({8{quarter_q[0]}} & op_row[7:0]) | ({8{quarter_q[1]}} & op_row[15:8]) |
                     ({8{quarter_q[2]}} & op_row[23:16]) | ({8{quarter_q[3]}} & op_row[31:24]);

  // The engine keeps range - offset - 1 in a register of its own, formed with each update, so
  // that offset >= range - rLPS is one subtraction of two registers (the offset is always below
  // the range).
  assign lps_margin = {1'b0, excess_q} - {2'd0, range_lps};
  assign range_mps = range_q - {1'b0, range_lps};
  assign is_lps = lps_margin[9];
  assign lps_offset = offset_q - range_mps;

  always_comb begin
    if (range_lps[7]) begin
      lps_shift = 3'd1;
    end else if (range_lps[6]) begin
      lps_shift = 3'd2;
    end else if (range_lps[5]) begin
      lps_shift = 3'd3;
    end else if (range_lps[4]) begin
      lps_shift = 3'd4;
    end else if (range_lps[3]) begin
      lps_shift = 3'd5;
    end else begin
      lps_shift = 3'd6;
    end
  end

  always_comb begin
    if (is_lps) begin
      regular_shift = lps_shift;
      regular_offset = 9'(({lps_offset, bit_buffer[63:58]} << lps_shift) >> 6);
      regular_excess = 9'(({excess_q, ~bit_buffer[63:58]} << lps_shift) >> 6);
      regular_range = 9'({range_lps, 1'b0} << (lps_shift - 3'd1));
    end else begin
      regular_shift = {2'd0, !range_mps[8]};
      regular_offset = 9'(({offset_q, bit_buffer[63:58]} << !range_mps[8]) >> 6);
      regular_excess = range_mps[8] ? lps_margin[8:0] : {lps_margin[7:0], !bit_buffer[63]};
      regular_range = range_mps << !range_mps[8];
    end
  end

  // terminate bin
  logic [8:0] term_range;
  logic       term_bin;

  assign term_range = range_q - 9'd2;
  assign term_bin = offset_q >= term_range;

  // Bypass bins, all four against the multiples of the range at once, so that the remainder
  // after the first t bins is the difference at the quotient's top t bits. The multiples are
  // formed with the range, so that the compares start at flops.
  logic [3:0]  bypass_bins;
  logic [2:0]  bypass_taken;
  logic [8:0]  bypass_offset;
  logic [12:0] shifted;
  logic [13:0] difference [16];
  logic [12:0] odd_multiple_q [1:7];
  logic [12:0] multiple [16];
  logic [3:0]  quotient;

  // Only the odd multiples from 3 up are registers. The first is the range itself, and an even
  // multiple is an odd one shifted, so both are wires.
  always_comb begin
    multiple[0] = 13'd0;
    multiple[1] = {4'd0, range_q};
    for (int k = 1; k < 8; k++) begin
      multiple[2 * k + 1] = odd_multiple_q[k];
    end
    for (int k = 1; k < 8; k++) begin
      multiple[2 * k] = multiple[k] << 1;
    end
  end

  assign shifted = {offset_q, bit_buffer[63:60]};

  // a unary run of four bins is all ones exactly when the quotient is 15
  assign run_ones = !difference[15][13];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      difference[k] = {1'b0, shifted} - {1'b0, multiple[k]};
    end
    quotient = 4'd0;
    for (int k = 1; k < 16; k++) begin
      if (!difference[k][13]) begin
        quotient = 4'(k);
      end
    end
  end

  always_comb begin
    bypass_taken = op_count;
    if (op_unary) begin
      if (!quotient[3]) begin
        bypass_taken = 3'd1;
      end else if (!quotient[2] && (op_count >= 3'd2)) begin
        bypass_taken = 3'd2;
      end else if (!quotient[1] && (op_count >= 3'd3)) begin
        bypass_taken = 3'd3;
      end
    end
    case (bypass_taken)
      3'd1: begin
        bypass_offset = 9'(difference[{quotient[3], 3'd0}][12:0] >> 3);
        bypass_bins = {3'd0, quotient[3]};
      end
      3'd2: begin
        bypass_offset = 9'(difference[{quotient[3:2], 2'd0}][12:0] >> 2);
        bypass_bins = {2'd0, quotient[3:2]};
      end
      3'd3: begin
        bypass_offset = 9'(difference[{quotient[3:1], 1'b0}][12:0] >> 1);
        bypass_bins = {1'b0, quotient[3:1]};
      end
      default: begin
        bypass_offset = difference[quotient][8:0];
        bypass_bins = quotient;
      end
    endcase
  end

  // results and next engine state
  always_comb begin
    range_next = range_q;
    offset_next = offset_q;
    excess_next = excess_q;
    consumed = 4'd0;
    bypass_value = bypass_bins;
    taken = bypass_taken;
    if (start_fire) begin
      range_next = 9'd510;
      offset_next = bit_buffer[63:55];
      excess_next = 9'd509 - bit_buffer[63:55];
      consumed = 4'd9;
    end else if (op_fire) begin
      case (op_kind)
        OP_REGULAR: begin
          range_next = regular_range;
          offset_next = regular_offset;
          excess_next = regular_excess;
          consumed = {1'b0, regular_shift};
        end
        OP_BYPASS: begin
          offset_next = bypass_offset;
          excess_next = range_q - bypass_offset - 9'd1;
          consumed = {1'b0, bypass_taken};
        end
        OP_TERMINATE: begin
          if (!term_bin) begin
            if (term_range[8]) begin
              range_next = term_range;
              excess_next = excess_q - 9'd2;
            end else begin
              range_next = {term_range[7:0], 1'b0};
              offset_next = {offset_q[7:0], bit_buffer[63]};
              excess_next = {8'(excess_q - 9'd2), !bit_buffer[63]};
              consumed = 4'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // bit buffer refill
  assign rbsp_ready = clk_en && !last_seen && (flush || (bit_count <= 7'd32));
  assign accept = rbsp_valid && rbsp_ready;

  always_comb begin
    logic [31:0] masked;
    case (rbsp_count)
      3'd1: masked = {rbsp_data[31:24], 24'd0};
      3'd2: masked = {rbsp_data[31:16], 16'd0};
      3'd3: masked = {rbsp_data[31:8], 8'd0};
      default: masked = rbsp_data;
    endcase
    incoming = {masked, 32'd0} >> bit_count;
    merged = accept ? (bit_buffer | incoming) : bit_buffer;
  end

  logic [6:0] count_next;
  logic       last_next;

  always_comb begin
    if (rst || rearm) begin
      count_next = 7'd0;
      last_next = 1'b0;
    end else begin
      if (flush || (bit_count + (accept ? {1'b0, rbsp_count, 3'd0} : 7'd0) < {3'd0, consumed})) begin
        count_next = 7'd0;
      end else begin
        count_next = bit_count + (accept ? {1'b0, rbsp_count, 3'd0} : 7'd0) - {3'd0, consumed};
      end
      last_next = last_seen || (accept && rbsp_last);
    end
  end

  // Enough bits for an operation is decided from the next count into a register of its own,
  // so that the fire of an operation starts at a flop.
  always_ff @(posedge clk) begin
    if (rst || rearm || flush) begin
      bit_buffer <= 64'd0;
    end else begin
      bit_buffer <= merged << consumed;
    end
    bit_count <= count_next;
    last_seen <= last_next;
    bits_ok <= (count_next >= 7'd9) || last_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_q <= 9'd510;
      offset_q <= 9'd0;
      excess_q <= 9'd509;
      quarter_q <= 4'b1000;
      for (int k = 1; k < 8; k++) begin
        odd_multiple_q[k] <= 13'((2 * k + 1) * 510);
      end
    end else begin
      range_q <= range_next;
      offset_q <= offset_next;
      excess_q <= excess_next;
      for (int k = 1; k < 8; k++) begin
        odd_multiple_q[k] <= 13'(2 * k + 1) * {4'd0, range_next};
      end
      quarter_q <= 4'd1 << range_next[7:6];
    end
  end

endmodule
