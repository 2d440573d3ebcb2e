CI flow on the full RTL
=======================

``make ci-flow`` ran from an empty build folder on 8 threads: SRAM views, synthesis, the flow through detailed
placement, the placed-design checks in both modes, the floorplan and scan check, the 512x32 record, the two
equivalence proofs and the early sign-off. It took 127 s of wall time.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis and placement
     - 47,523 cells, 9,732 scan flops, starting utilization 44.4%
   * - Placed-design checks, ``func`` and ``shift``
     - macros legal, no open supply pin, every query matched, no unconstrained endpoint
   * - Floorplan and scan check
     - PASS (8 chains, 7 of 1,380 clk flops and 1 of 72 pclk flops)
   * - 512x32 record
     - none in the netlist or the layout, ten 256x32 in each
   * - RTL to synthesized netlist
     - EQUIVALENT, 12 s
   * - Synthesized to placed netlist
     - EQUIVALENT, 1 s
   * - Early sign-off
     - FAIL on ``sdc``: driver and load items only

The early sign-off passes lock, constrained, exceptions and the tap rule. Its ``sdc`` check fails because the
specification's port limits give no driver and no load, so the constraints' ``buf_4`` driver and 10 fF load have
nothing to be held to:

.. code-block:: none

   fail driver/func: clk, in_ant, in_i[0] and 71 more: driven by sky130_fd_sc_hd__buf_4, and no [[timing.port]] gives its driver
   fail load/func: in_ready, osc_valid, osc_word[0] and 101 more: no [[timing.port]] gives load_ff (the SDC has 10)

Without the two commands the same items fail for want of a driver. The limits need a driver and a load on the port
entries; the constraints will follow them.

The RTL proof holds under these terms of the checker: an x of the RTL may take any value (the CORDIC angle table
and the phase tracker's tone table are read past their ends, and the data buffer's C and S words hold x),
registers that no reset sets may take any value after the reset, and glitches on clocks and resets are not looked
for.
