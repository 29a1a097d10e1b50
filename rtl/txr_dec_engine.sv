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
  input  logic [6:0]  op_state,
  input  logic [31:0] op_row,
  input  logic [2:0]  op_count,
  input  logic        op_unary,
  input  logic        hold,
  output logic        start_fire,
  output logic        bits_ok,
  output logic [8:0]  excess,
  output logic [3:0]  quarter,
  output logic [3:0]  bypass_value,
  output logic [2:0]  taken,
  output logic [6:0]  next_state,
  output logic [1:0][6:0]  bin_state,
  output logic [1:0][31:0] bin_row,

  input  logic [5:0]  table_index_0,
  input  logic [5:0]  table_index_1,
  output logic [31:0] table_row_0,
  output logic [31:0] table_row_1
);

  localparam logic [7:0] RANGE_LPS_0 [64] = '{
    8'd128, 8'd128, 8'd128, 8'd123, 8'd116, 8'd111, 8'd105, 8'd100, 8'd95, 8'd90, 8'd85, 8'd81, 8'd77, 8'd73, 8'd69, 8'd66,
    8'd62, 8'd59, 8'd56, 8'd53, 8'd51, 8'd48, 8'd46, 8'd43, 8'd41, 8'd39, 8'd37, 8'd35, 8'd33, 8'd32, 8'd30, 8'd29,
    8'd27, 8'd26, 8'd24, 8'd23, 8'd22, 8'd21, 8'd20, 8'd19, 8'd18, 8'd17, 8'd16, 8'd15, 8'd14, 8'd14, 8'd13, 8'd12,
    8'd12, 8'd11, 8'd11, 8'd10, 8'd10, 8'd9, 8'd9, 8'd8, 8'd8, 8'd7, 8'd7, 8'd7, 8'd6, 8'd6, 8'd6, 8'd2
  };

  localparam logic [7:0] RANGE_LPS_1 [64] = '{
    8'd176, 8'd167, 8'd158, 8'd150, 8'd142, 8'd135, 8'd128, 8'd122, 8'd116, 8'd110, 8'd104, 8'd99, 8'd94, 8'd89, 8'd85, 8'd80,
    8'd76, 8'd72, 8'd69, 8'd65, 8'd62, 8'd59, 8'd56, 8'd53, 8'd50, 8'd48, 8'd45, 8'd43, 8'd41, 8'd39, 8'd37, 8'd35,
    8'd33, 8'd31, 8'd30, 8'd28, 8'd27, 8'd26, 8'd24, 8'd23, 8'd22, 8'd21, 8'd20, 8'd19, 8'd18, 8'd17, 8'd16, 8'd15,
    8'd14, 8'd14, 8'd13, 8'd12, 8'd12, 8'd11, 8'd11, 8'd10, 8'd9, 8'd9, 8'd9, 8'd8, 8'd8, 8'd7, 8'd7, 8'd2
  };

  localparam logic [7:0] RANGE_LPS_2 [64] = '{
    8'd208, 8'd197, 8'd187, 8'd178, 8'd169, 8'd160, 8'd152, 8'd144, 8'd137, 8'd130, 8'd123, 8'd117, 8'd111, 8'd105, 8'd100, 8'd95,
    8'd90, 8'd86, 8'd81, 8'd77, 8'd73, 8'd69, 8'd66, 8'd63, 8'd59, 8'd56, 8'd54, 8'd51, 8'd48, 8'd46, 8'd43, 8'd41,
    8'd39, 8'd37, 8'd35, 8'd33, 8'd32, 8'd30, 8'd29, 8'd27, 8'd26, 8'd25, 8'd23, 8'd22, 8'd21, 8'd20, 8'd19, 8'd18,
    8'd17, 8'd16, 8'd15, 8'd15, 8'd14, 8'd13, 8'd12, 8'd12, 8'd11, 8'd11, 8'd10, 8'd10, 8'd9, 8'd9, 8'd8, 8'd2
  };

  localparam logic [7:0] RANGE_LPS_3 [64] = '{
    8'd240, 8'd227, 8'd216, 8'd205, 8'd195, 8'd185, 8'd175, 8'd166, 8'd158, 8'd150, 8'd142, 8'd135, 8'd128, 8'd122, 8'd116, 8'd110,
    8'd104, 8'd99, 8'd94, 8'd89, 8'd85, 8'd80, 8'd76, 8'd72, 8'd69, 8'd65, 8'd62, 8'd59, 8'd56, 8'd53, 8'd50, 8'd48,
    8'd45, 8'd43, 8'd41, 8'd39, 8'd37, 8'd35, 8'd33, 8'd31, 8'd30, 8'd28, 8'd27, 8'd25, 8'd24, 8'd23, 8'd22, 8'd21,
    8'd20, 8'd19, 8'd18, 8'd17, 8'd16, 8'd15, 8'd14, 8'd14, 8'd13, 8'd12, 8'd12, 8'd11, 8'd11, 8'd10, 8'd9, 8'd2
  };

  localparam logic [5:0] NEXT_STATE_LPS [64] = '{
    6'd0, 6'd0, 6'd1, 6'd2, 6'd2, 6'd4, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd9, 6'd11, 6'd11, 6'd12,
    6'd13, 6'd13, 6'd15, 6'd15, 6'd16, 6'd16, 6'd18, 6'd18, 6'd19, 6'd19, 6'd21, 6'd21, 6'd22, 6'd22, 6'd23, 6'd24,
    6'd24, 6'd25, 6'd26, 6'd26, 6'd27, 6'd27, 6'd28, 6'd29, 6'd29, 6'd30, 6'd30, 6'd30, 6'd31, 6'd32, 6'd32, 6'd33,
    6'd33, 6'd33, 6'd34, 6'd34, 6'd35, 6'd35, 6'd35, 6'd36, 6'd36, 6'd36, 6'd37, 6'd37, 6'd37, 6'd38, 6'd38, 6'd63
  };

  // rLPS of a state for the four range quarters, quarter 0 in the low byte
  function automatic logic [31:0] lps_row(input logic [5:0] index);
    return {RANGE_LPS_3[index], RANGE_LPS_2[index], RANGE_LPS_1[index], RANGE_LPS_0[index]};
  endfunction

  assign table_row_0 = lps_row(table_index_0);
  assign table_row_1 = lps_row(table_index_1);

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
  logic [3:0]  consumed;
  logic [8:0]  range_next;
  logic [8:0]  offset_next;
  logic [8:0]  excess_next;
  logic        accept;
  logic [63:0] incoming;
  logic [63:0] merged;

  assign bits_ok = (bit_count >= 7'd9) || last_seen;
  assign excess = excess_q;
  assign quarter = quarter_q;
  assign op_fire = op_valid && bits_ok && !hold && !flush;
  assign start_fire = start && bits_ok && !hold && !flush;
  assign flush_done = last_seen;

  // regular bin
  logic [5:0] state_index;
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

  assign state_index = op_state[6:1];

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

  // both successors and their rows are formed from the register, so the LPS test only selects
  logic [5:0] lps_index;
  logic [5:0] mps_index;

  assign lps_index = NEXT_STATE_LPS[state_index];
  assign mps_index = (state_index == 6'd62) ? 6'd62 : state_index + 6'd1;

  logic [6:0] lps_state;
  logic [6:0] mps_state;

  assign lps_state = {lps_index, (state_index == 6'd0) ? !op_state[0] : op_state[0]};
  assign mps_state = {mps_index, op_state[0]};
  assign next_state = is_lps ? lps_state : mps_state;

  // successors by the value of the bin, which is the LPS where it differs from the MPS
  always_comb begin
    if (op_state[0]) begin
      bin_state = {mps_state, lps_state};
      bin_row = {lps_row(mps_index), lps_row(lps_index)};
    end else begin
      bin_state = {lps_state, mps_state};
      bin_row = {lps_row(lps_index), lps_row(mps_index)};
    end
  end

  // terminate bin
  logic [8:0] term_range;
  logic       term_bin;

  assign term_range = range_q - 9'd2;
  assign term_bin = offset_q >= term_range;

  // bypass bins, all four against the multiples of the range at once, so that the
  // remainder after the first t bins is the difference at the quotient's top t bits
  logic [3:0]  bypass_bins;
  logic [2:0]  bypass_taken;
  logic [8:0]  bypass_offset;
  logic [12:0] shifted;
  logic [13:0] difference [16];
  logic [3:0]  quotient;

  assign shifted = {offset_q, bit_buffer[63:60]};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      difference[k] = {1'b0, shifted} - 14'(13'(k) * {4'd0, range_q});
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

  always_ff @(posedge clk) begin
    if (rst || rearm) begin
      bit_buffer <= 64'd0;
      bit_count <= 7'd0;
      last_seen <= 1'b0;
    end else if (flush) begin
      bit_buffer <= 64'd0;
      bit_count <= 7'd0;
      if (accept && rbsp_last) begin
        last_seen <= 1'b1;
      end
    end else begin
      bit_buffer <= merged << consumed;
      if (bit_count + (accept ? {1'b0, rbsp_count, 3'd0} : 7'd0) < {3'd0, consumed}) begin
        bit_count <= 7'd0;
      end else begin
        bit_count <= bit_count + (accept ? {1'b0, rbsp_count, 3'd0} : 7'd0) - {3'd0, consumed};
      end
      if (accept && rbsp_last) begin
        last_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_q <= 9'd510;
      offset_q <= 9'd0;
      excess_q <= 9'd509;
      quarter_q <= 4'b1000;
    end else begin
      range_q <= range_next;
      offset_q <= offset_next;
      excess_q <= excess_next;
      quarter_q <= 4'd1 << range_next[7:6];
    end
  end

endmodule
