// Flop without reset, in place of the kit's model in the duty simulation
// With the flops on the clock port itself, as in a netlist before the clock tree, the kit's models captured data
// that other flops loaded on the same edge, in our simulator runs.

module lugworm_duty_flop (
  output reg Q,
  input      CLK,
  input      D
);

  always @(posedge CLK)
    Q <= D;

endmodule
