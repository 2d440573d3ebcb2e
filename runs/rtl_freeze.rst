RTL freeze
==========

The RTL is frozen at commit ``a25152e``, the last change to ``rtl/``. The first full pass to GDS and the whole
sign-off run (runs A to D in the table of runs) called for no change to the RTL: every fix they needed lay in the
flow, the constraints or the sign-off configuration. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test.

Outline
-------

The frozen netlist gives 47,513 cells, 9,732 of them registers. At the floorplan, with every flop swapped for a scan
flop, cells and macros cover 2,459,059 um2 (the flow's report after macro placement, before taps). In the
outline below that is 44.5% of the core, at a width to height ratio of 1.50.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 2,900.30
     - 1,942.08
     - 5,632,615
   * - Core
     - 2,880.06
     - 1,920.32
     - 5,530,637

A core sized for exactly 44.0% at 3:2 would be 2,895 x 1,930 um (5.589 mm2), 0.5% wider and taller. We keep the
outline above, on which the block is closed, since it lies within the rounding of the 44% target. Taps add about
1.5 points at the floorplan, and repair and the clock tree bring the final utilization to 46.9% (run D).
