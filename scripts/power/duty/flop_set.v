// Flop with an asynchronous set, in place of the kit's model in the duty simulation as with the flop with a reset

module lugworm_duty_flop_set (
  output reg Q,
  input      CLK,
  input      D,
  input      SET_B
);

  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= D;

endmodule
