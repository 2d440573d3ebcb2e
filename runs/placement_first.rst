First placement of the full RTL
===============================

The flow ran from the synthesized netlist (47,620 cells, 9,690 registers) through floorplan, scan swap, global
placement with scan stitching, repair and detailed placement, in 43 s of wall time with synthesis included, on 8
threads. Timing below is at ss_100C_1v60 in the functional mode's committed constraints, with placement
parasitics, ideal clocks, 5% OCV on cells and nets, 10% on the SRAMs and 0.4 ns setup uncertainty. The SRAM views
are typical-only, so every path through a macro is an estimate.

.. list-table:: Placed design
   :header-rows: 1

   * - Figure
     - Value
   * - Starting utilization (synthesized cells as scan flops, and macros, over the core)
     - 44.4%
   * - Utilization after placement (with taps, port buffers and repair)
     - 47%
   * - Global placement overflow
     - 0.099
   * - Detailed placement violations
     - none
   * - Worst setup slack, clk, ``func``
     - +0.399 ns
   * - Total negative slack, ``func``
     - 0
   * - Worst hold slack, ``func`` (ideal clocks)
     - +0.47 ns
   * - Worst setup slack, ``shift``
     - +14.9 ns
   * - Scan chains
     - 7 of 1,374 clk flops, 1 of 72 pclk flops

The trial netlist had to come within 5% of the period (no worse than -0.625 ns), so placed timing meets that with 0.4 ns to
spare. The worst paths, for the RTL:

.. list-table:: Worst setup paths, ``func``
   :header-rows: 1

   * - Slack (ns)
     - From
     - To
   * - +0.399
     - ``u_phase_tracker.partial_low[8]``
     - ``u_phase_tracker.product[30]``
   * - +0.406
     - ``u_interpolator.stage0_c[8]``
     - ``u_interpolator.stage1_ic_high[19]``
   * - +0.444
     - ``u_input.tone_q[0]``
     - ``u_phase_tracker.qc_high[16]``
   * - +0.468
     - ``u_combiner.u_refiner.decision_i_error[1]``
     - ``u_combiner.u_refiner.step_qi[27]``
   * - +0.484
     - ``u_combiner.deviation5[1]``
     - ``u_combiner.correction6[8]``
   * - +1.184
     - ``u_data_buffer.u_sram_d2.u_macro/dout1[22]`` (falling edge)
     - ``u_data_buffer.captured[22]``

The half-cycle SRAM read path is not the worst one yet. Read data leaves D2 0.43 ns after the falling edge, and
the 8:1 mux is two gates (a22oi, nand4); the other nine stages on the path are repeaters that carry the bit from
the lower macro row to the capture register, about 3 ns of the 3.8 ns. That margin will shrink once the clock
tree is built: the SRAM clock pins must not arrive later than the capture registers, as the plan requires, and
extracted wires are slower than the placement estimate. The SRAM inputs (``din0`` of D2, D3 and D7) have 6.7 ns
of slack.

Not checked here: clock tree, routing, extraction and the fast corner.
