// Clock check at the pins of one SRAM macro, bound into the kit's model

module lugworm_sram_clock_check (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  import lugworm_sram_clock_state::*;

  // The block's own clock and scan enable, from the bench's instance of the block
  logic core_clk;
  logic scan_en;

  assign core_clk = lugworm_tb.dut.clk;
  assign scan_en = lugworm_tb.dut.scan_en;

  longint edges = 0;
  longint deselected = 0;
  bit     core_edge = 0;
  bit     port0_edge = 0;
  bit     port1_edge = 0;

  // Port clock edges in func
  // A rising edge with the port's select off is an error once any port has been seen gated, because the gates
  // exist from then on. Before that every port follows clk, and such edges are only counted.
  function automatic void port_edge(int port, logic select_off);
    if (scan_en !== 1'b0)
      return;
    edges++;
    if (select_off === 1'b1) begin
      deselected++;
      deselected_edges++;
      if (gated)
        $error("SRAM clock check: port %0d clocked with its select off in func at %0t in %m", port, $time);
    end
  endfunction

  always @(posedge clk0) begin
    port0_edge = 1;
    port_edge(0, csb0);
  end

  always @(posedge clk1) begin
    port1_edge = 1;
    port_edge(1, csb1);
  end

  // Gates seen
  // A core cycle in func in which either port of this macro got no edge shows that the port clocks are gated.
  always @(posedge core_clk)
    core_edge = 1;

  always @(negedge core_clk) begin
    if (core_edge && (scan_en === 1'b0) && !(port0_edge && port1_edge) && !gated) begin
      gated = 1;
      if (deselected_edges != 0)
        $error("SRAM clock check: %0d port edges with the select off in func before the gates were first seen",
               deselected_edges);
    end
    core_edge = 0;
    port0_edge = 0;
    port1_edge = 0;
  end

  final begin
    string state;

    if (gated)
      state = "gated";
    else
      state = "follow clk";
    $display("sram clock check: port clocks %s, %0d edges in func, %0d with the select off in %m", state, edges,
             deselected);
  end

endmodule
