`timescale 1ns/1ps

module txr_regs_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // reg_clk slightly off 100 MHz so that the two clocks slide through every phase
  always #0.625 core_clk = ~core_clk;
  always #4.985 reg_clk = ~reg_clk;

  logic        core_rst;
  logic        core_rst_async;
  logic        reg_rst;
  logic        reg_rst_async;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [23:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [23:0] req_wdata;
  logic        done;
  logic [31:0] done_rdata;
  logic        io_clk_en;
  logic        scope_increment = 1'b0;
  logic        log_pop;
  logic [3:0][23:0] fullness;
  logic [3:0]       rc_mode;
  logic [3:0][5:0]  rc_fixed_qp;
  logic [3:0][5:0]  rc_qp_min;
  logic [3:0][5:0]  rc_qp_max;
  logic [3:0][23:0] rc_drain;
  logic [3:0][4:0]  rc_shift;

  txr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst       (core_rst),
    .rst_async (core_rst_async)
  );

  txr_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst       (reg_rst),
    .rst_async (reg_rst_async)
  );

  txr_reg_port u_port (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .rst_async      (reg_rst_async),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .done           (done),
    .done_rdata     (done_rdata),
    .core_rst_async (core_rst_async)
  );

  // log entries pushed by the bench stand in for rate control
  logic [53:0] log_entries [$];
  logic        log_overflow = 1'b0;
  logic [53:0] log_head;

  assign log_head = log_entries.size() != 0 ? log_entries[0] : '0;

  txr_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .done            (done),
    .done_rdata      (done_rdata),
    .clock_enables   (4'b1010),
    .io_clk_en       (io_clk_en),
    .scope_increment (scope_increment),
    .log_valid       (log_entries.size() != 0),
    .log_overflow    (log_overflow),
    .log_program     (log_head[53:52]),
    .log_qp          (log_head[51:46]),
    .log_bits        (log_head[45:24]),
    .log_fullness    (log_head[23:0]),
    .log_pop         (log_pop),
    .fullness        (fullness),
    .rc_mode         (rc_mode),
    .rc_fixed_qp     (rc_fixed_qp),
    .rc_qp_min       (rc_qp_min),
    .rc_qp_max       (rc_qp_max),
    .rc_drain        (rc_drain),
    .rc_shift        (rc_shift)
  );

  assign fullness[0] = 24'h000101;
  assign fullness[1] = 24'h111111;
  assign fullness[2] = 24'h222222;
  assign fullness[3] = 24'hfedcba;

  int errors = 0;
  int checks = 0;
  int pops = 0;
  bit io_random = 1'b1;
  bit io_stopped = 1'b0;
  logic io_enable_q = 1'b1;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // io clock enable: random, forced on during core reset
  always @(posedge core_clk) begin
    io_enable_q <= core_rst || (!io_stopped && (!io_random || ($urandom_range(0, 2) != 0)));
  end
  assign io_clk_en = io_enable_q;

  always @(posedge core_clk) begin
    if (core_rst) begin
      log_entries.delete();
    end else if (log_pop && io_clk_en) begin
      pops++;
      if (log_entries.size() != 0) begin
        void'(log_entries.pop_front());
      end
    end
  end

  // handshake monitors
  logic       ack_q = 1'b0;
  logic [4:0] core_reset_seen = '0;
  logic [2:0] reg_reset_seen = '0;
  realtime    ack_time;
  realtime    core_reset_time = 0;

  // samples just after each edge, before the host reacts
  always @(posedge reg_clk) begin
    #0.05;
    if (reg_ack && !ack_q) begin
      ack_time = $realtime;
      check(reg_req || reg_reset_seen != 3'b000, "reg_ack rose without reg_req");
      check(!core_reset_seen[3], "reg_ack rose while the core reset state was set");
    end
    if (!reg_ack && ack_q) begin
      check(!reg_req || reg_reset_seen != 3'b000, "reg_ack fell before reg_req");
    end
    if (!reg_rst_n) begin
      check(!reg_ack, "reg_ack high during a reg_clk domain reset");
    end
    ack_q = reg_ack;
    core_reset_seen = {core_reset_seen[3:0], core_rst_async};
    reg_reset_seen = {reg_reset_seen[1:0], reg_rst_async || reg_rst};
  end

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
  end

  // host side of the four-phase handshake; gives up on a reg_clk domain reset
  task automatic reg_edge();
    @(posedge reg_clk);
    #0.1;
  endtask

  task automatic core_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic access(input bit write, input logic [7:0] addr, input logic [23:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int cycles;
    completed = 1'b0;
    rdata = 'x;
    reg_edge();
    if (!reg_rst_n) begin
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      reg_edge();
      cycles++;
    end while (!reg_ack && reg_rst_n && cycles < 400);
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      return;
    end
    check(cycles < 400, $sformatf("no reg_ack for address %02x", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      reg_edge();
      cycles++;
    end while (reg_ack && reg_rst_n && cycles < 400);
    check(cycles < 400, "reg_ack stayed high");
    completed = 1'b1;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [23:0] wdata);
    logic [31:0] unused;
    bit completed;
    access(1'b1, addr, wdata, unused, completed);
    check(completed, "write not completed");
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit completed;
    access(1'b0, addr, 24'd0, rdata, completed);
    check(completed && rdata === expected,
          $sformatf("read %02x gave %08x, expected %08x", addr, rdata, expected));
  endtask

  int pulses_pending = 0;

  task automatic pulse_core_reset(input realtime delay, input realtime length);
    pulses_pending++;
    fork
      begin
        #(delay);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
        pulses_pending--;
      end
    join_none
  endtask

  task automatic pulse_reg_reset(input realtime delay, input realtime length);
    pulses_pending++;
    fork
      begin
        #(delay);
        reg_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
        pulses_pending--;
      end
    join_none
  endtask

  task automatic settle();
    wait (pulses_pending == 0);
    repeat (6) reg_edge();
  endtask

  localparam realtime CORE_RESET_MIN = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h5458_5231;

  logic [31:0] rdata;
  bit          completed;
  realtime     start;
  realtime     write_ack_time;

  initial begin
    #3;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    settle();

    // register map
    read_expect(8'h00, ID_VALUE);
    read_expect(8'h01, 32'h0000_000a);
    read_expect(8'h02, 32'h0);
    read_expect(8'h04, 32'h0);
    read_expect(8'h05, 32'h0);
    read_expect(8'h03, 32'h0);
    read_expect(8'hff, 32'h0);
    for (int p = 0; p < 4; p++) begin
      read_expect(8'h10 + 8'(4 * p), 32'h0000_1a00);
      read_expect(8'h11 + 8'(4 * p), 32'h0033_0000);
      read_expect(8'h12 + 8'(4 * p), 32'h0);
      read_expect(8'h13 + 8'(4 * p), 32'h0000_0010);
      read_expect(8'h20 + 8'(p), {8'd0, fullness[p]});
    end
    for (int p = 0; p < 4; p++) begin
      write_register(8'h10 + 8'(4 * p), 24'hffffff);
      write_register(8'h11 + 8'(4 * p), 24'hffffff);
      write_register(8'h12 + 8'(4 * p), 24'h123400 + 24'(p));
      write_register(8'h13 + 8'(4 * p), 24'hffffff);
    end
    for (int p = 0; p < 4; p++) begin
      read_expect(8'h10 + 8'(4 * p), 32'h0000_3f01);
      read_expect(8'h11 + 8'(4 * p), 32'h003f_003f);
      read_expect(8'h12 + 8'(4 * p), 32'h0012_3400 + 32'(p));
      read_expect(8'h13 + 8'(4 * p), 32'h0000_001f);
      check(rc_mode[p] && rc_fixed_qp[p] == 6'h3f && rc_qp_min[p] == 6'h3f && rc_qp_max[p] == 6'h3f
            && rc_drain[p] == 24'h123400 + 24'(p) && rc_shift[p] == 5'h1f, "rate control fields");
    end
    write_register(8'h00, 24'h0);
    write_register(8'h20, 24'h5);
    write_register(8'h30, 24'h5);
    read_expect(8'h00, ID_VALUE);
    read_expect(8'h20, {8'd0, fullness[0]});

    // log: LOG_A shows the head, a LOG_B read pops it
    log_entries.push_back({2'd2, 6'd33, 22'h2abcde, 24'h345678});
    log_entries.push_back({2'd1, 6'd12, 22'h000001, 24'h000002});
    log_overflow = 1'b1;
    read_expect(8'h04, {1'b1, 1'b1, 2'd2, 6'd33, 22'h2abcde});
    read_expect(8'h04, {1'b1, 1'b1, 2'd2, 6'd33, 22'h2abcde});
    read_expect(8'h05, 32'h0034_5678);
    log_overflow = 1'b0;
    read_expect(8'h04, {1'b1, 1'b0, 2'd1, 6'd12, 22'h000001});
    read_expect(8'h05, 32'h0000_0002);
    read_expect(8'h04, 32'h0);
    read_expect(8'h05, 32'h0);
    // a LOG_B read of an empty log pops nothing
    check(pops == 2, $sformatf("expected 2 pops, saw %0d", pops));

    // scope count: increments, a clear, and a clear meeting an increment
    repeat (5) begin
      core_edge();
      scope_increment = 1'b1;
      do @(negedge core_clk); while (!io_clk_en);
      core_edge();
      scope_increment = 1'b0;
    end
    read_expect(8'h02, 32'd5);
    io_random = 1'b0;
    fork
      begin
        write_register(8'h02, 24'h0);
      end
      begin
        core_edge();
        scope_increment = 1'b1;
        while (!(u_regs.scope_clear && u_regs.scope_step)) core_edge();
        core_edge();
        scope_increment = 1'b0;
      end
    join
    io_random = 1'b1;
    read_expect(8'h02, 32'd1);

    // a pop is held until the io clock runs
    io_random = 1'b0;
    log_entries.push_back({2'd3, 6'd40, 22'd7, 24'd9});
    log_entries.push_back({2'd0, 6'd41, 22'd8, 24'd10});
    io_random = 1'b1;
    io_stopped = 1'b1;
    read_expect(8'h05, 32'd9);
    fork
      read_expect(8'h04, {1'b1, 1'b0, 2'd0, 6'd41, 22'd8});
      begin
        #300;
        io_stopped = 1'b0;
      end
    join
    read_expect(8'h05, 32'd10);

    $display("core reset sweep");
    // core reset at every phase of a read and of a write
    for (int step = 0; step < 70; step++) begin
      realtime delay;
      delay = step * 1.37;
      write_register(8'h16, 24'hc0ffee);

      pulse_core_reset(delay, CORE_RESET_MIN);
      access(1'b0, 8'h00, 24'd0, rdata, completed);
      check(completed && rdata === ID_VALUE,
            $sformatf("ID read with core reset at +%0.2f ns gave %08x", delay, rdata));
      settle();
      read_expect(8'h16, 32'h0);

      write_register(8'h16, 24'hc0ffee);
      pulse_core_reset(delay, CORE_RESET_MIN);
      access(1'b0, 8'h16, 24'd0, rdata, completed);
      check(completed && (rdata === 32'h00c0_ffee || (rdata === 32'h0 && core_reset_time < ack_time)),
            $sformatf("RC_DRAIN read with core reset at +%0.2f ns gave %08x", delay, rdata));
      settle();

      pulse_core_reset(delay, CORE_RESET_MIN);
      start = $realtime;
      access(1'b1, 8'h16, 24'h0badc0, rdata, completed);
      check(completed, "write across a core reset not completed");
      write_ack_time = ack_time;
      settle();
      access(1'b0, 8'h16, 24'd0, rdata, completed);
      if (core_reset_time > write_ack_time) begin
        check(rdata === 32'h0, $sformatf("write acknowledged before a core reset survived it (+%0.2f ns)", delay));
      end else if (core_reset_time < write_ack_time - 35.0) begin
        check(rdata === 32'h000b_adc0, $sformatf("write across a core reset lost (+%0.2f ns, %08x)", delay, rdata));
      end else begin
        check(rdata === 32'h0 || rdata === 32'h000b_adc0, "write near a core reset torn");
      end
    end

    $display("reg reset sweep");
    // reg_clk domain reset at every phase, then an access at once
    for (int step = 0; step < 70; step++) begin
      realtime delay;
      delay = step * 1.37;
      write_register(8'h1a, 24'h00abcd);
      pulse_reg_reset(delay, (step % 3 == 0) ? 0.3 : 25.0);
      access(1'b0, 8'h00, 24'd0, rdata, completed);
      check(!completed || rdata === ID_VALUE, $sformatf("ID read cut by a reg reset gave %08x", rdata));
      wait (pulses_pending == 0);
      read_expect(8'h00, ID_VALUE);
      read_expect(8'h1a, 32'h0000_abcd);
    end

    $display("both resets sweep");
    // both resets together at every phase
    for (int step = 0; step < 70; step++) begin
      realtime delay;
      delay = step * 1.37;
      write_register(8'h1e, 24'h0000aa);
      pulse_core_reset(delay, CORE_RESET_MIN);
      pulse_reg_reset(delay, CORE_RESET_MIN);
      access(1'b0, 8'h1e, 24'd0, rdata, completed);
      check(!completed || rdata === 32'h0000_00aa || rdata === 32'h0, "read across both resets torn");
      wait (pulses_pending == 0);
      read_expect(8'h00, ID_VALUE);
      read_expect(8'h1e, 32'h0);
    end

    // access in the first cycle after each reset ends
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN);
    reg_edge();
    core_rst_n = 1'b1;
    read_expect(8'h00, ID_VALUE);
    read_expect(8'h13, 32'h10);
    reg_rst_n = 1'b0;
    #(30.0);
    reg_edge();
    reg_rst_n = 1'b1;
    read_expect(8'h00, ID_VALUE);
    reg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN);
    reg_edge();
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    read_expect(8'h00, ID_VALUE);

    $display("txr_regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "txr_regs_tb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "txr_regs_tb timed out");
  end

endmodule
