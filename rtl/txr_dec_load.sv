module txr_dec_load (
  input  logic         clk,
  input  logic         rst,

  input  logic         fire,
  input  logic         idle,
  input  logic         ready,
  input  logic [1:0]   kind,
  input  logic [8:0]   excess,
  input  logic [3:0]   quarter,
  input  logic [1:0]   same_context,

  input  logic [6:0]   read_state,
  input  logic [6:0]   read_state_other,

  output logic [6:0]   op_state,
  output logic [31:0]  op_row,
  output logic [6:0]   next_state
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

  localparam logic [1:0] OP_REGULAR = 2'd0;
  localparam logic [1:0] OP_TERMINATE = 2'd2;

  // bin in decode, a copy of the engine's own decision beside these registers
  logic [7:0] range_lps;
  logic       is_lps;
  logic       bin;

  assign range_lps = ({8{quarter[0]}} & op_row[7:0]) | ({8{quarter[1]}} & op_row[15:8]) |
                     ({8{quarter[2]}} & op_row[23:16]) | ({8{quarter[3]}} & op_row[31:24]);
  assign is_lps = excess < {1'b0, range_lps};

  always_comb begin
    case (kind)
      OP_REGULAR: bin = is_lps ^ op_state[0];
      OP_TERMINATE: bin = excess <= 9'd1;
      default: bin = 1'b0;
    endcase
  end

  // both successors and their rows are formed from the register, so the LPS test only selects
  logic [5:0] state_index;
  logic [5:0] lps_index;
  logic [5:0] mps_index;
  logic [6:0] lps_state;
  logic [6:0] mps_state;

  assign state_index = op_state[6:1];
  assign lps_index = NEXT_STATE_LPS[state_index];
  assign mps_index = (state_index == 6'd62) ? 6'd62 : state_index + 6'd1;
  assign lps_state = {lps_index, (state_index == 6'd0) ? !op_state[0] : op_state[0]};
  assign mps_state = {mps_index, op_state[0]};
  assign next_state = is_lps ? lps_state : mps_state;

  // The next bin's state and row are formed for either value of the bin in decode, which then
  // only selects. A next bin of the same context takes the updated state.
  logic [1:0][6:0]  bin_state;
  logic [1:0][31:0] bin_row;
  logic [1:0][6:0]  load_state;
  logic [1:0][31:0] load_row;

  always_comb begin
    if (op_state[0]) begin
      bin_state = {mps_state, lps_state};
      bin_row = {lps_row(mps_index), lps_row(lps_index)};
    end else begin
      bin_state = {lps_state, mps_state};
      bin_row = {lps_row(lps_index), lps_row(mps_index)};
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (fire && (kind == OP_REGULAR) && same_context[b]) begin
        load_state[b] = bin_state[b];
        load_row[b] = bin_row[b];
      end else if (fire && (b == 1)) begin
        load_state[b] = read_state_other;
        load_row[b] = lps_row(read_state_other[6:1]);
      end else begin
        load_state[b] = read_state;
        load_row[b] = lps_row(read_state[6:1]);
      end
    end
  end

  // the rLPS row is looked up with the read, so that the decode cycle only picks a quarter
  always_ff @(posedge clk) begin
    if (rst) begin
      op_state <= 7'd0;
      op_row <= 32'd0;
    end else if (idle || !ready || fire) begin
      op_state <= load_state[bin];
      op_row <= load_row[bin];
    end
  end

endmodule
