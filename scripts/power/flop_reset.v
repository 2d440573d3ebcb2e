// Scan flop with an asynchronous reset, for the activity simulation of a netlist
//
// In Verilator the kit's model of this cell is built with blocking assignments, and in the whole netlist some
// of them took data that other flops loaded on the same clock edge. The netlist copy names this module in their
// place, with nonblocking assignments.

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
