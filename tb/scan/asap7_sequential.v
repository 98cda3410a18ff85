// ASAP7 sequential cells for the scan shift simulation

// The placed netlist has no delays, so a flip-flop behind a clock gate sees the
// edge a few delta cycles after its neighbour on the plain clock. With the
// kit's models, which switch at the edge, whether it takes the neighbour's old
// value rests on the simulator's event order. Outputs here change 20 ps after
// the edge instead.

`timescale 1ns / 1ps

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= #0.02 ~D; \
endmodule

`define RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= #0.02 1'b1; \
    else if (!SETN) QN <= #0.02 1'b0; \
    else QN <= #0.02 ~D; \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`define FLAVOURS(cell, macro) \
`macro(cell``_ASAP7_75t_R) \
`macro(cell``_ASAP7_75t_L) \
`macro(cell``_ASAP7_75t_SL)

`FLAVOURS(SDFHx1, SCAN_FLOP)
`FLAVOURS(SDFHx2, SCAN_FLOP)
`FLAVOURS(SDFHx3, SCAN_FLOP)
`FLAVOURS(SDFHx4, SCAN_FLOP)
`FLAVOURS(DFFHQNx1, PLAIN_FLOP)
`FLAVOURS(DFFHQNx2, PLAIN_FLOP)
`FLAVOURS(DFFHQNx3, PLAIN_FLOP)
`FLAVOURS(DFFASRHQNx1, RESET_FLOP)
`FLAVOURS(ICGx1, CLOCK_GATE)
`FLAVOURS(ICGx2, CLOCK_GATE)
`FLAVOURS(ICGx3, CLOCK_GATE)
