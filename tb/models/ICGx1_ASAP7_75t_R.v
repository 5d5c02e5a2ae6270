// Simulation model of the kit's clock gating cell, latch transparent while CLK is low.
module ICGx1_ASAP7_75t_R (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latched;

  // verilator lint_off LATCH
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule
