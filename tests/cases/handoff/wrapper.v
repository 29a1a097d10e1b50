module argentite_txr_wrapper (
  core_clk,
  core_rst_n,
  in_data,
  in_side,
  in_valid,
  in_ready,
  out_ready,
  out_valid,
  out_side,
  out_data,
  reg_clk,
  reg_rst_n,
  reg_req,
  reg_write,
  reg_addr,
  reg_wdata,
  reg_ack,
  reg_rdata,
  stc_clk,
  stc_rst_n,
  scan_en,
  scan_in,
  scan_out
);

  input core_clk;
  input core_rst_n;
  input [127:0] in_data;
  input [15:0] in_side;
  input in_valid;
  output in_ready;
  input out_ready;
  output out_valid;
  output [15:0] out_side;
  output [127:0] out_data;
  input reg_clk;
  input reg_rst_n;
  input reg_req;
  input reg_write;
  input [7:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input stc_clk;
  input stc_rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  argentite_txr u_txr (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_data(in_data),
    .in_side(in_side),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_side(out_side),
    .out_data(out_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .stc_clk(stc_clk),
    .stc_rst_n(stc_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
