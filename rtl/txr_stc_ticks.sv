module txr_stc_ticks (
  input  logic        stc_clk,
  input  logic        stc_rst,
  input  logic        stc_rst_async,
  input  logic        clk,
  input  logic        rst,
  input  logic        tick_take,
  output logic [15:0] tick_count,
  output logic        tick_pending
);

  logic [15:0] stc_gray_q;
  logic [15:0] stc_binary;
  logic [15:0] binary_next;

  logic [15:0] gray_sync;
  logic        stc_reset_sync;
  logic        stc_state_sync;
  logic [15:0] sample_q;
  logic [15:0] count_q;
  logic [15:0] reference_q;
  logic        reference_valid_q;
  logic [15:0] credit_q;
  logic [15:0] pending_q;
  logic        pending_nonzero_q;
  logic [15:0] gray_binary;
  logic [15:0] pending_base;
  logic [16:0] pending_sum;
  logic [15:0] pending_next;

  // stc domain count
  // the count is held in Gray code alone, because a binary register beside it
  // would have a top bit equal to the Gray code's.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stc_binary[i] = ^(stc_gray_q >> i);
    end
  end

  assign binary_next = stc_binary + 16'd1;

  always_ff @(posedge stc_clk) begin
    if (stc_rst) begin
      stc_gray_q <= '0;
    end else begin
      stc_gray_q <= binary_next ^ (binary_next >> 1);
    end
  end

  // crossing into core_clk
  // the count synchronizer has no reset, so that the first stable sample after a
  // core reset is a real count and not the cleared value.
  txr_sync #(
    .WIDTH (16)
  ) u_gray_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (stc_gray_q),
    .q   (gray_sync)
  );

  // Both reset views cross. The synchronous reset is set from the edge before the
  // count's first clear until its last clear, and the synchronizer stage is set
  // from the input's fall, before stc_clk has clocked the synchronous reset.
  txr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (stc_rst),
    .q   (stc_reset_sync)
  );

  txr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_state_sync (
    .clk (clk),
    .rst (rst),
    .d   (stc_rst_async),
    .q   (stc_state_sync)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      gray_binary[i] = ^(gray_sync >> i);
    end
  end

  // the count reaches the credit stage two registers after the reset state, so a
  // count that jumps at an STC reset is never credited.
  always_ff @(posedge clk) begin
    sample_q <= gray_binary;
    count_q <= sample_q;
  end

  // reference and credit
  always_ff @(posedge clk) begin
    if (rst || stc_reset_sync || stc_state_sync) begin
      reference_valid_q <= 1'b0;
      credit_q <= '0;
    end else if (!reference_valid_q) begin
      credit_q <= '0;
      if (sample_q == count_q) begin
        reference_valid_q <= 1'b1;
      end
    end else begin
      credit_q <= count_q - reference_q;
    end
  end

  always_ff @(posedge clk) begin
    reference_q <= count_q;
  end

  // saturating pending count
  assign pending_base = tick_take ? 16'd0 : pending_q;
  assign pending_sum = {1'b0, pending_base} + {1'b0, credit_q};
  assign pending_next = pending_sum[16] ? 16'hffff : pending_sum[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      pending_nonzero_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      pending_nonzero_q <= |pending_next;
    end
  end

  assign tick_count = pending_q;
  assign tick_pending = pending_nonzero_q;

endmodule
