`timescale 1ns/1ps

module txr_stc_ticks_tb;

  logic core_clk = 1'b0;
  logic stc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic stc_rst_n = 1'b0;
  bit   stc_running = 1'b1;

  always #0.625 core_clk = ~core_clk;

  always begin
    #18.5185;
    if (stc_running) begin
      stc_clk = ~stc_clk;
    end
  end

  logic        core_rst;
  logic        stc_rst;
  logic        stc_rst_async;
  logic        tick_take = 1'b0;
  logic [15:0] tick_count;
  logic        tick_pending;

  txr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst       (core_rst),
    .rst_async ()
  );

  txr_reset_sync u_stc_reset (
    .clk       (stc_clk),
    .rst_n     (stc_rst_n),
    .rst       (stc_rst),
    .rst_async (stc_rst_async)
  );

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

  int errors = 0;
  int checks = 0;
  int resets = 0;
  longint taken = 0;
  longint increments = 0;
  bit taking = 1'b1;
  bit counting = 1'b1;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // rate control stand-in: takes the count at random intervals
  int wait_cycles = 0;

  always @(negedge core_clk) begin
    tick_take = 1'b0;
    if (wait_cycles > 0) begin
      wait_cycles--;
    end else if (taking && tick_pending && !core_rst) begin
      tick_take = 1'b1;
      if (counting) begin
        taken += tick_count;
      end
      wait_cycles = $urandom_range(0, 120);
    end
  end

  // STC counter increments seen in the stc domain
  logic [15:0] stc_count;
  logic [15:0] stc_previous = '0;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stc_count[i] = ^(u_stc.stc_gray_q >> i);
    end
  end

  always @(posedge stc_clk) begin
    #0.1;
    if (counting && stc_count == stc_previous + 16'd1) begin
      increments++;
    end
    stc_previous = stc_count;
  end

  // the count's reset changes only on an stc_clk edge, so that every count flop
  // takes it on the same edge
  realtime stc_edge_time = 0.0;

  always @(posedge stc_clk) begin
    stc_edge_time = $realtime;
  end

  always @(stc_rst) begin
    check($realtime == stc_edge_time,
          $sformatf("STC count reset changed %0.3f ns after the last stc_clk edge", $realtime - stc_edge_time));
  end

  // every STC reset restarts the count at 0 within three stc_clk edges, and
  // core_clk holds back credit before the count is cleared
  int edges_since_reset = -1;
  logic stc_rst_previous = 1'b0;
  logic [15:0] count_before_edge = '0;
  int clears = 0;

  always @(negedge stc_rst_n) begin
    if (edges_since_reset < 0) begin
      edges_since_reset = 0;
    end
  end

  always @(posedge stc_clk) begin
    stc_rst_previous = stc_rst;
    count_before_edge = stc_count;
    if (edges_since_reset >= 0) begin
      edges_since_reset++;
    end
    #0.1;
    if (stc_rst_previous) begin
      check(stc_count == 16'd0, "STC count not cleared by its reset");
      if (count_before_edge != 16'd0) begin
        clears++;
        check(u_stc.stc_reset_sync || core_rst, "STC count cleared before core_clk saw its reset");
      end
    end else begin
      check(stc_count == count_before_edge + 16'd1, "STC count moved without a tick");
    end
    if (edges_since_reset > 0) begin
      if (stc_count == 16'd0 && stc_rst) begin
        edges_since_reset = -1;
      end else begin
        check(edges_since_reset < 3, "STC reset not seen on the third stc_clk edge");
      end
    end
  end

  // no single cycle credits more than one tick
  logic [15:0] pending_previous = '0;

  always @(posedge core_clk) begin
    #0.1;
    if (!core_rst && !tick_take) begin
      check(tick_count == pending_previous || tick_count == pending_previous + 16'd1
            || (pending_previous == 16'hffff && tick_count == 16'hffff),
            $sformatf("pending count jumped from %0d to %0d", pending_previous, tick_count));
    end
    pending_previous = tick_count;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // every tick counted in the stc domain must be credited once, less the two
  // ticks that each STC reset counts between its fall and the count's clear
  task automatic account(input string phase);
    longint credited;
    stc_running = 1'b0;
    core_cycles(40);
    taking = 1'b0;
    core_cycles(200);
    credited = taken + tick_count;
    check(credited <= increments && credited + 2 * (resets + 1) >= increments,
          $sformatf("%s: %0d ticks counted, %0d credited, %0d resets", phase, increments, credited, resets));
    $display("%s: %0d ticks counted, %0d credited, %0d resets", phase, increments, credited, resets);
    taking = 1'b1;
    core_cycles(200);
    taken = 0;
    increments = 0;
    resets = 0;
    stc_running = 1'b1;
  endtask

  initial begin
    #5;
    core_rst_n = 1'b1;
    stc_rst_n = 1'b1;
    core_cycles(100);
    taken = 0;
    increments = 0;

    // steady ticks
    #(2000 * 37.037);
    account("steady");

    // STC resets of several lengths at random phases
    for (int i = 0; i < 60; i++) begin
      realtime length;
      case (i % 4)
        0: length = 0.4;
        1: length = 37.037;
        2: length = 150.0;
        default: length = $urandom_range(1, 4000) * 0.25;
      endcase
      #($urandom_range(1000, 40000) * 0.1);
      stc_rst_n = 1'b0;
      #(length);
      stc_rst_n = 1'b1;
      resets++;
    end
    #(3000);
    account("stc resets");

    // stc_clk stopped and restarted without a reset
    #(500 * 37.037);
    stc_running = 1'b0;
    #(20000);
    stc_running = 1'b1;
    #(500 * 37.037);
    account("stopped clock");

    // reset asserted and released while stc_clk is stopped
    for (int i = 0; i < 10; i++) begin
      #($urandom_range(100, 3000) * 1.0);
      stc_running = 1'b0;
      #($urandom_range(1, 400) * 0.5);
      stc_rst_n = 1'b0;
      #($urandom_range(1, 4000) * 0.5);
      if (i % 2 == 0) begin
        stc_rst_n = 1'b1;
        #($urandom_range(1, 4000) * 0.5);
        stc_running = 1'b1;
      end else begin
        stc_running = 1'b1;
        #($urandom_range(1, 400) * 0.5);
        stc_rst_n = 1'b1;
      end
      resets++;
    end
    #(3000);
    account("reset with stopped clock");

    // a long stop of the taker saturates the pending count
    taking = 1'b0;
    core_cycles(200);
    check(tick_count < 16'd10, "pending count not taken");
    #(65600 * 37.037);
    check(tick_count == 16'hffff, $sformatf("pending count %0d, expected saturation", tick_count));
    #(200 * 37.037);
    check(tick_count == 16'hffff, "pending count left saturation");
    @(negedge core_clk);
    check(tick_count == 16'hffff, "saturated count");
    taking = 1'b1;
    counting = 1'b0;
    core_cycles(300);
    check(tick_count < 16'd4, "saturated count not taken");
    counting = 1'b1;
    taken = 0;
    increments = 0;

    // core reset in mid-traffic, and with an STC reset at once
    for (int i = 0; i < 20; i++) begin
      #($urandom_range(100, 3000) * 1.0);
      core_rst_n = 1'b0;
      if (i % 2 == 1) begin
        stc_rst_n = 1'b0;
      end
      #(20.0);
      core_rst_n = 1'b1;
      stc_rst_n = 1'b1;
      counting = 1'b0;
      core_cycles(4);
      check(tick_count == 16'd0, "pending count survived a core reset");
      core_cycles(40);
      counting = 1'b1;
    end
    #(400 * 37.037);
    stc_running = 1'b0;
    core_cycles(300);
    check(taken + tick_count <= increments, $sformatf("after core resets %0d credited, %0d counted", taken + tick_count, increments));
    stc_running = 1'b1;

    check(clears > 60, $sformatf("only %0d STC resets cleared a running count", clears));
    $display("txr_stc_ticks_tb: %0d count clears, %0d checks, %0d errors", clears, checks, errors);
    if (errors != 0) begin
      $fatal(1, "txr_stc_ticks_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "txr_stc_ticks_tb timed out");
  end

endmodule
