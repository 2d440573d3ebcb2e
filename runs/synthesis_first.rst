First synthesis of the full RTL
===============================

The first synthesis of the complete RTL gave 48,014 cells, 9,862 of them registers, against the plan's 37,000.
A second run on the RTL a few commits later gave 47,620 cells and 9,690 registers, and a run of the same RTL that
keeps the units apart gave the split below. Both runs target 12.5 ns at ss_100C_1v60 with every register kept,
the slow-corner library alone, and the functional constraints; the estimate of synthesis meets the clock with 0.3
ns to spare.

.. list-table:: Cells by unit against the plan
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
   * - Input and phase tracker
     - 7,000
     - 8,015
   * - Midamble estimator and frequency
     - 6,500
     - 10,400
   * - Data buffer control and read mux
     - 2,500
     - 2,808
   * - Interpolator
     - 4,000
     - 7,502
   * - Combiner
     - 9,000
     - 9,058
   * - Refiner
     - 4,000
     - 8,839
   * - Control
     - 1,500
     - 151
   * - APB register file and crossings
     - 2,500
     - 219
   * - Top (synchronizers, reset and clock gate wrappers)
     - (none)
     - 71
   * - Total
     - 37,000
     - 47,063

The design is 27% over the plan. The estimator, interpolator and refiner are each about twice their estimate, which
is where the multipliers sit, while control and the register file are far smaller than planned. The cell area
(0.49 mm2 without the macros) still gives a starting utilization of 44.4% in the planned core of 2,880 x 1,920
um once the flops are swapped for scan flops, so the outline and the macro table stand. The size limit of the
sign-off configuration (74,000 cells) leaves room.

Not checked here: the per-unit split rests on a run that keeps the units apart, which optimizes across their
borders less, so its total differs from the flat run by about 1%.
