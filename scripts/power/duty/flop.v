// Flop without reset, in place of the kit's model in the duty simulation, so that every flop has a model of one form

module lugworm_duty_flop (
  output reg Q,
  input      CLK,
  input      D
);

  always @(posedge CLK)
    Q <= D;

endmodule
