// Scan flop with an asynchronous reset, for the activity simulation of a netlist
//
// In our simulator runs the kit's models of these cells were evaluated a step late, so that they captured data
// that other flops loaded on the same clock edge. The netlist copy names this module in their place.

module lugworm_power_flop_reset (
  output reg Q,
  input      CLK,
  input      D,
  input      SCD,
  input      SCE,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;

endmodule
