module txr_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             req,
  input  logic             req_write,
  input  logic [7:0]       req_addr,
  input  logic [23:0]      req_wdata,
  output logic             done,
  output logic [31:0]      done_rdata,
  input  logic [3:0]       clock_enables,
  input  logic             io_clk_en,
  input  logic             scope_increment,
  input  logic             log_valid,
  input  logic             log_overflow,
  input  logic [1:0]       log_program,
  input  logic [5:0]       log_qp,
  input  logic [21:0]      log_bits,
  input  logic [23:0]      log_fullness,
  output logic             log_pop,
  input  logic [3:0][23:0] fullness,
  output logic [3:0]       rc_mode,
  output logic [3:0][5:0]  rc_fixed_qp,
  output logic [3:0][5:0]  rc_qp_min,
  output logic [3:0][5:0]  rc_qp_max,
  output logic [3:0][23:0] rc_drain,
  output logic [3:0][4:0]  rc_shift
);

  localparam logic [31:0] ID_VALUE = 32'h5458_5231;

  logic        req_sync;
  logic        sampled_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [23:0] wdata_q;
  logic [15:0] scope_count_q;
  logic        access;
  logic        scope_clear;
  logic        scope_step;
  logic [1:0]  target;
  logic [31:0] read_value;
  logic        log_read;
  logic        log_pop_held_q;

  txr_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  // handshake
  // a LOG_B pop must land in rate control before the next access, so that a
  // following LOG_A read sees the new head.
  always_ff @(posedge clk) begin
    if (rst) begin
      sampled_q <= 1'b0;
      done <= 1'b0;
    end else if (!req_sync) begin
      sampled_q <= 1'b0;
      done <= 1'b0;
    end else if (!sampled_q && !done && !log_pop) begin
      sampled_q <= 1'b1;
    end else if (sampled_q) begin
      sampled_q <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!sampled_q && !done) begin
      write_q <= req_write;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  assign access = sampled_q;
  assign target = addr_q[3:2];

  // read
  always_comb begin
    read_value = '0;
    case (addr_q)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value[3:0] = clock_enables;
      8'h02: read_value[15:0] = scope_count_q;
      8'h04: read_value = log_valid ? {1'b1, log_overflow, log_program, log_qp, log_bits} : {1'b0, log_overflow, 30'd0};
      8'h05: read_value[23:0] = log_valid ? log_fullness : 24'd0;
      8'h20, 8'h21, 8'h22, 8'h23: read_value[23:0] = fullness[addr_q[1:0]];
      default: begin
        if (addr_q[7:4] == 4'h1) begin
          case (addr_q[1:0])
            2'd0: read_value = {18'd0, rc_fixed_qp[target], 7'd0, rc_mode[target]};
            2'd1: read_value = {10'd0, rc_qp_max[target], 10'd0, rc_qp_min[target]};
            2'd2: read_value = {8'd0, rc_drain[target]};
            default: read_value = {27'd0, rc_shift[target]};
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_rdata <= '0;
    end else if (access) begin
      done_rdata <= write_q ? 32'd0 : read_value;
    end
  end

  // log pop
  // The pop reaches rate control in the cycle of the LOG_B read, so that an entry pushed in that
  // cycle is neither popped unread from an empty log nor dropped from a full one. While the io
  // clock is stopped the pop is held, and no entry can arrive meanwhile.
  assign log_read = access && !write_q && addr_q == 8'h05 && log_valid;
  assign log_pop = log_read || log_pop_held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_pop_held_q <= 1'b0;
    end else if (io_clk_en) begin
      log_pop_held_q <= 1'b0;
    end else if (log_read) begin
      log_pop_held_q <= 1'b1;
    end
  end

  // scope count
  // a clear and an increment in the same cycle leave the count at 1, so that no
  // passed-through segment goes uncounted.
  assign scope_clear = access && write_q && addr_q == 8'h02;
  assign scope_step = scope_increment && io_clk_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      scope_count_q <= '0;
    end else if (scope_clear) begin
      scope_count_q <= {15'd0, scope_step};
    end else if (scope_step && scope_count_q != 16'hffff) begin
      scope_count_q <= scope_count_q + 16'd1;
    end
  end

  // rate control settings
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        rc_mode[p] <= 1'b0;
        rc_fixed_qp[p] <= 6'd26;
        rc_qp_min[p] <= 6'd0;
        rc_qp_max[p] <= 6'd51;
        rc_drain[p] <= 24'd0;
        rc_shift[p] <= 5'd16;
      end
    end else if (access && write_q && addr_q[7:4] == 4'h1) begin
      case (addr_q[1:0])
        2'd0: begin
          rc_mode[target] <= wdata_q[0];
          rc_fixed_qp[target] <= wdata_q[13:8];
        end
        2'd1: begin
          rc_qp_min[target] <= wdata_q[5:0];
          rc_qp_max[target] <= wdata_q[21:16];
        end
        2'd2: begin
          rc_drain[target] <= wdata_q[23:0];
        end
        default: begin
          rc_shift[target] <= wdata_q[4:0];
        end
      endcase
    end
  end

endmodule
