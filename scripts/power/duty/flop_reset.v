// Flop with an asynchronous reset, in place of the kit's model in the duty simulation, which like the scan flops'
// models captures data that other flops loaded on the same clock edge

module lugworm_duty_flop_reset (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

endmodule
