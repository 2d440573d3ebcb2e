// Clock gate with test enable, for the activity simulation of a netlist
//
// The latch is open while the clock is low and takes the enables with a nonblocking assignment, in place of the
// kit's model.

module lugworm_power_clock_gate (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);

  reg open;

  always @(CLK or GATE or SCE)
    if (!CLK)
      open <= GATE | SCE;

  assign GCLK = CLK & open;

endmodule
