// Scan flop with an asynchronous set, for the activity simulation of a netlist, in place of the kit's model as
// with the flop with a reset

module lugworm_power_flop_set (
  output reg Q,
  input      CLK,
  input      D,
  input      SCD,
  input      SCE,
  input      SET_B
);

  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;

endmodule
