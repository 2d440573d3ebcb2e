First whole sign-off
====================

The first layout to reach GDS (run A in the table of runs) was signed off whole with ``signoff run
signoff/lugworm.toml -D build=build/full -j 8``. It took 22 minutes, most of it in the DRC deck (21 minutes). The
verdict was SIGNOFF FAIL, with 26 checks passed, DRC and LVS among them.

.. code-block:: none

   FAIL  structure    5 of 6 items passed, 23 s
           fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": pwdata[11], ...
   FAIL  crossings    1 of 2 items passed, 64 s
           fail unlisted/func: 27 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.stable ...
   FAIL  electrical   17 of 19 items passed, 266 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst sram_clock_hub_4/A 0.98 ns (at most 0.75), ...
   PASS  slack        45 of 45 items passed, 268 s
   PASS  ir           2 of 2 items passed, 496 s
   PASS  drc          3 of 3 items passed, 1294 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lugworm: run once with --record, and commit it

The 17 unread inputs are the reserved bits of ``pwdata`` (7, 11 to 15 and 21 to 31), which the register map
ignores; they are listed under ``[[allow]]``. The crossings are the two request and free handshakes of the
register file, the configuration snapshot and status words that they qualify, and the two reset synchronizers,
now each listed with its scheme. The slew misses were all on one level-1 net of the clock tree, on which the
first SRAM clock branches had hung all five hubs with long wires; the branches now hang through tap buffers (see
the clock tree record). The record had no row yet.

.. list-table:: Figures of the first whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60, ``func``
     - +1.115 ns
   * - Hold slack, ff_n40C_1v95, ``shift``
     - +0.089 ns
   * - Clock latency and skew, clk, slow corner
     - 3.90 ns, 0.39 ns
   * - Clock pin slew, typical corner
     - 104 ps
   * - Power on the bench's workload (SRAMs at 5 mW each)
     - 125.7 mW
   * - Static IR drop
     - 0.04% (0.72 mV)
   * - Router and DRC deck violations
     - 0 and 0
   * - Utilization
     - 47.3%

Paths through the SRAMs rest on their typical-only view with a 10% derate, so those slacks are estimates. The IR
drop feeds each rail over its 70 met5 pins, as the block's pins are; a top level that feeds it from fewer points
will see more.
