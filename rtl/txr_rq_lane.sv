module txr_rq_lane (
  input  logic        clk,
  input  logic [15:0] level,
  input  logic [6:0]  level_scale,
  input  logic [2:0]  right_shift,
  input  logic [2:0]  left_shift,
  input  logic [14:0] quant_scale,
  input  logic [4:0]  qbits,
  input  logic [25:0] offset,
  input  logic [26:0] limit,
  output logic [13:0] magnitude,
  output logic        negative,
  output logic [26:0] gain,
  output logic        up
);

  // dequantize
  logic signed [23:0] half;
  logic signed [23:0] rounded;
  logic [15:0]        shifted;
  logic [4:0]         range_bit;
  logic [23:0]        range_mask;
  logic               above_range;
  logic               below_range;
  logic signed [15:0] dequant;

  assign half = right_shift == 3'd0 ? 24'sd0 : 24'sd1 <<< (right_shift - 3'd1);
  assign rounded = $signed(level) * $signed({1'b0, level_scale}) + half;
  assign shifted = right_shift == 3'd0 ? 16'(rounded <<< left_shift) : 16'(rounded >>> right_shift);

  // the clip limits are compared before the shift, so that compare and shift run side by side
  assign range_bit = 5'd15 + 5'(right_shift) - 5'(left_shift);
  assign range_mask = ~24'd0 << range_bit;
  assign above_range = !rounded[23] && (rounded & range_mask) != 24'd0;
  assign below_range = rounded[23] && (rounded | ~range_mask) != ~24'd0;

  always_comb begin
    if (above_range) begin
      dequant = 16'sd32767;
    end else if (below_range) begin
      dequant = -16'sd32768;
    end else begin
      dequant = shifted;
    end
  end

  logic signed [15:0] stage_dequant;

  always_ff @(posedge clk) begin
    stage_dequant <= dequant;
  end

  // scale to the output step
  logic signed [31:0] stage_product;

  always_ff @(posedge clk) begin
    stage_product <= stage_dequant * $signed({1'b0, quant_scale});
  end

  // round, and keep the remainder for sign hiding
  // the offset is below 2^qbits, so the rounding carries out of the low bits exactly when they
  // reach limit (2^qbits - offset), and for a negative product, whose low bits are taken before
  // the negation, exactly when they are nonzero and at most the offset
  logic        sign;
  logic [26:0] mask;
  logic [26:0] low;
  logic [13:0] high;
  logic        wrap;
  logic        carry;

  assign sign = stage_product[31];
  assign mask = 27'((28'd1 << qbits) - 28'd1);
  assign low = stage_product[26:0] & mask;
  assign high = 14'((stage_product[30:0] ^ {31{sign}}) >> qbits);
  assign wrap = sign ? low != '0 && 27'(offset) >= low : low >= limit;
  assign carry = sign ? low == '0 || wrap : wrap;

  // the magnitude stays below 13108 for every QP and size, so no clip to 32767 is needed
  assign magnitude = high + 14'(carry);
  assign negative = sign;
  assign up = !wrap && low != '0;
  assign gain = wrap != sign ? 27'(-low) & mask : low;

endmodule
