// Clock gate, in place of the kit's model in the duty simulation, with the latch open while the clock is low

module lugworm_duty_clock_gate (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg open;

  always @(CLK or GATE or SCE)
    if (!CLK)
      open <= GATE | SCE;

  assign GCLK = CLK & open;

endmodule
