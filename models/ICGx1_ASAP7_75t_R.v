// Simulation model of the kit's clock gate ICGx1_ASAP7_75t_R
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Transparent while CLK is low. The kit's own model routes its inputs
  // through the delayed nets of $setuphold, which Icarus leaves undriven,
  // so we model the latch directly.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
