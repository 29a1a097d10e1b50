module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  asap7_icg u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
