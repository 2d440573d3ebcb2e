Clock tree, SRAM clocks and scan enable
========================================

These runs took the placed design through the clock tree in a build folder of its own (``make BUILD=build/full``
and later folders), on 8 threads. Each clock tree step took 10 to 40 s.

Scan enable
-----------

Repair had left ``scan_en`` as a chain of up to 21 buffers and inverters. ``flow/scan_enable_tree.tcl`` now
removes what placement put on the net and builds a tree from clusters of nearby pins after the chains are
stitched: 512 leaf buffers of at most 24 pins, then 64 and 8 branch buffers under the port. After repair and
legalization the deepest path from the port has 9 cells, and the widest net drives 24 pins.

SRAM clock pins
---------------

The tree builder balances macros on a tree of their own, so the 20 SRAM clock pins are taken off the clock
before the tree is built and hung on branches of their own afterwards (``flow/cts_pre.tcl``,
``flow/sram_clock.tcl``). The capture registers are the 160 registers that the macros' read data reaches. The
attempts, in order:

.. list-table:: SRAM clock branch against the earliest capture register, slow corner unless marked
   :header-rows: 1

   * - Branch
     - Latest SRAM pin (ns)
     - Earliest capture register (ns)
     - Outcome
   * - From the root net, trunk buffer in the middle channel
     - 5.65
     - 3.56
     - too late: the root net runs 1.4 mm from the port unbuffered
   * - As above, with the router's long-wire repair at 400 um
     - 6.23
     - 6.14
     - the repair also cut the register tree's trunk, which then came 2.6 ns later
   * - Hub per column hung straight on the nearest tree net that fits
     - 3.44
     - 3.84
     - met, but all five hubs took one level-1 net, whose slew read 0.98 ns at sign-off (limit 0.75)
   * - Hub per column fed through a tap buffer beside the tree driver
     - fast corner 1.27
     - fast corner 1.23
     - the eastern column could not be met at the fast corner, where the branch's wires weigh more
   * - As above, capture registers behind a delay cell and a clkbuf_8
     - 3.05 (fast 1.29)
     - 3.40 (fast 1.31)
     - met at both corners; kept

The register tree's trunk starts at the clock port on the west edge and runs east, so the eastern macro column is
about 2.6 mm of wire from the root. The capture registers take nothing but read data, which has half a cycle, so
clocking them later costs that path nothing and gives it the same time again. Their scan input does see the
later clock: in the run that first tried this, ``scan_in[3]`` into ``u_data_buffer.captured[15]`` missed hold in
shift mode by 0.27 ns at the slow corner, because the functional constraints that the flow repairs with leave
``scan_in`` without hold. The clock tree step now gives the scan inputs a hold check against their clock before
repair. The same run lost the buffer on ``scan_in[7]`` to repair's buffer removal, so the port buffers are now
kept.

Each branch is a hub above the upper row, a buffer in the channel between the rows and one under the lower row,
all in the channel west of the column, with the pins hung on them directly; every added stage costs more at the
fast corner than the register tree's do. Each hub is fed through a tap buffer beside the chosen tree driver, with
a repeater for every 700 um of the way, and the step fails if any SRAM pin arrives after the earliest capture
register at either corner.

Clock path slew
---------------

The constraints set one slew limit for every net (``set_max_transition 0.75`` on the design), with no
``-clock_path`` limit, so no separate check of the clock tree's slews is needed. Sign-off's own limit on clock
pins (150 ps at the typical corner) read 104 ps in run A and 139 ps in run D (table of runs).
