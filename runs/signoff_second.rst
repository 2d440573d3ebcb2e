Whole sign-off from make signoff
================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block in ``build/full`` from synthesis to GDS in about 3
minutes, ran ``signoff run signoff/lugworm.toml`` whole (22 minutes, 20 of them in the DRC deck) and then the
project's own checks on the final layout. The layout is run D in the table of runs, the same as run C.

.. code-block:: none

   PASS  slack        45 of 45 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 341 s
   PASS  ir           2 of 2 items passed, 495 s
   PASS  routing      6 of 6 items passed, 656 s
   PASS  lvs          10 of 10 items passed, 678 s
   PASS  drc          3 of 3 items passed, 1178 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lugworm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS own checks

The record's figures were written by this run, so it compared nothing; the next run is held to them.

.. list-table:: Figures against the first whole run
   :header-rows: 1

   * - Figure
     - Run A
     - Run D
   * - Setup slack, ss_100C_1v60, ``func``
     - +1.115 ns
     - +0.626 ns
   * - Hold slack, ff_n40C_1v95
     - +0.089 ns
     - +0.107 ns
   * - Clock latency, clk, slow corner
     - 3.90 ns
     - 2.38 ns
   * - Clock skew, clk, slow corner
     - 0.39 ns
     - 1.31 ns
   * - Clock pin slew, typical corner
     - 104 ps
     - 139 ps
   * - Power on the bench's workload (SRAMs at 5 mW each)
     - 125.7 mW
     - 124.6 mW
   * - Static IR drop
     - 0.04%
     - 0.04%
   * - Global route, gcell edges over the reserve
     - 0
     - 2
   * - Router and DRC deck violations
     - 0 and 0
     - 0 and 0
   * - Utilization
     - 47.3%
     - 46.9%

The skew includes the capture registers, which are clocked later on purpose (see the clock tree record); the
lost setup slack is on their outputs, which now have less of the cycle. Sign-off does not time the SRAM clock pins
against the capture registers, so we read them once by hand on the final DEF with sign-off's extracted
parasitics, midway between early and late as the clock tree step does:

.. list-table:: SRAM clock pins against the capture registers, final layout
   :header-rows: 1

   * - Corner
     - Latest SRAM clock pin
     - Earliest capture register
     - Same, SRAM late and capture early with the 5% derates
   * - ss_100C_1v60
     - 3.139 ns
     - 3.410 ns
     - 3.296 against 3.240 ns
   * - ff_n40C_1v95
     - 1.198 ns
     - 1.263 ns
     - 1.258 against 1.200 ns

With the derates pulled apart the pins are up to 58 ps later than the earliest capture register; the read paths'
setup checks, which carry those derates, all pass.

Not done: metal density fill (the decks don't judge density here, and the flow's fill shapes need a corrected
layer map), a copy of the pin shapes to the drawing datatype (the DRC deck passed without it), decap cells (the
drop is far under the limit) and an ECO stage, since nothing was left to mend.
