// Scan flop without reset, for the activity simulation of a netlist
//
// The kit's model is built with blocking assignments in Verilator, as for the flops with a reset, and with the
// register gates of release 1.2 its flops behind a gate took data that other flops loaded on the same edge. The
// netlist copy names this module in their place, with nonblocking assignments.

module lugworm_power_flop (
  output reg Q,
  input      CLK,
  input      D,
  input      SCD,
  input      SCE
);

  always @(posedge CLK)
    Q <= SCE ? SCD : D;

endmodule
