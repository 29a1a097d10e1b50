module txr_dec_tokens
  import txr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        fire,
  input  logic        bin,
  input  logic [1:0]  kind,
  input  logic        token,
  input  logic [7:0]  index,
  input  logic [2:0]  count,
  input  logic        unary,
  input  logic        end_full,
  input  logic        end_stop,
  input  logic [2:0]  taken,
  input  logic [3:0]  value,

  input  logic        push,
  input  logic [23:0] push_word,
  input  logic        push_second,
  input  logic [23:0] push_second_word,

  output logic        tok_valid,
  input  logic        tok_ready,
  output logic [23:0] tok_data,
  output logic [2:0]  queue_count,
  output logic        queue_space,
  output logic [2:0]  accumulated_count
);

  localparam logic [1:0] OP_REGULAR = 2'd0;
  localparam logic [1:0] OP_BYPASS = 2'd1;

  logic [3:0][23:0] queue;
  logic [3:0]  accumulated_bins;
  logic        bypass_stopped;
  logic        bypass_ended;
  logic [2:0]  bypass_total;
  logic [3:0]  bypass_bits;
  logic        push_d;
  logic [23:0] push_d_word;

  assign queue_space = queue_count <= 3'd2;

  // bypass token accumulator
  assign bypass_stopped = unary && (taken != 3'd0) && !value[0];
  assign bypass_ended = (end_stop && bypass_stopped) || (end_full && (taken == count));
  assign bypass_total = accumulated_count + taken;
  assign bypass_bits = 4'(accumulated_bins << taken) | value;

  always_comb begin
    push_d = 1'b0;
    push_d_word = 24'd0;
    if (fire && token) begin
      case (kind)
        OP_REGULAR: begin
          push_d = 1'b1;
          push_d_word = {TOK_REG, 11'd0, bin, index};
        end
        OP_BYPASS: begin
          push_d = (bypass_total == 3'd4) || bypass_ended;
          push_d_word = {TOK_BYP, 13'd0, bypass_bits, bypass_total};
        end
        default: begin
          push_d = 1'b1;
          push_d_word = {TOK_TERM, 19'd0, bin};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulated_count <= 3'd0;
      accumulated_bins <= 4'd0;
    end else if (fire && (kind == OP_BYPASS) && token) begin
      if (push_d) begin
        accumulated_count <= 3'd0;
        accumulated_bins <= 4'd0;
      end else begin
        accumulated_count <= bypass_total;
        accumulated_bins <= bypass_bits;
      end
    end
  end

  // token queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue <= '0;
    end else begin
      logic [2:0] level;
      level = queue_count;
      if (tok_ready && (queue_count != 3'd0)) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
        queue[2] <= queue[3];
        level = level - 3'd1;
      end
      if (push || push_d) begin
        queue[level[1:0]] <= push ? push_word : push_d_word;
        level = level + 3'd1;
      end
      if (push_second) begin
        queue[level[1:0]] <= push_second_word;
        level = level + 3'd1;
      end
      queue_count <= level;
    end
  end

  assign tok_valid = queue_count != 3'd0;
  assign tok_data = queue[0];

endmodule
