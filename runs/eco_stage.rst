ECO stage on the routed database
================================

``make route`` now runs a timing ECO between detailed routing and fill. Detailed routing's database is kept as
``5_2_route_detailed.odb``, and ``flow/eco.tcl`` reads it and writes ``5_2_route.odb``, from which fill and the
final stages go on as before. The ECO times the layout as the flow does after the clock tree, with ``scan_en`` and
``test_mode`` free and the shift-mode hold on ``scan_in``. It extracts the slow corner with the kit's maximum rules
and the fast corner with its minimum rules, then checks setup at the slow corner against ``SETUP_SLACK_MARGIN``
(0.05 ns), hold at the fast corner against ``HOLD_SLACK_MARGIN`` (0.1 ns), and the slew and capacitance limits.

Where nothing misses, the input is copied unchanged and the log says ``ECO: no violation, database unchanged``.
Otherwise the ECO repairs slew and capacitance, then setup, then hold where it still misses. Every cell that the
repair did not add, resize or move is locked while the new cells are legalized. The wires of each net on a changed
or removed cell are cleared, and those nets are routed again by incremental global routing and by detailed routing
with the flow's settings, followed by up to five rounds of antenna repair. The layout is then extracted and checked
again. The stage fails when a slack is still below zero, a slew or capacitance limit is broken, or a routing
violation, antenna violation or unrouted net is left. It also fails when an input is missing or the constraints
define no clock. Each run below used four threads.

Results
-------

Figures are the ECO's own, from its log. Runtime is the ECO alone, and the whole ``make route`` stage with fill
took about two seconds more.

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - Input
     - State
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Slew misses
     - Instances
     - Routing violations
     - Runtime (s)
   * - Clean layout
     - before
     - +0.339
     - +0.107
     - 0
     - 105,951
     - 0
     -
   * - Clean layout
     - after
     - +0.339
     - +0.107
     - 0
     - 105,951
     - 0
     - 9.4
   * - Three weakened cells
     - before
     - -0.717 (TNS -3.365)
     - +0.107
     - 6
     - 105,951
     - 0
     -
   * - Three weakened cells
     - after
     - +0.064
     - +0.107
     - 0
     - 105,952
     - 0
     - 18.6
   * - Hold margin raised to 0.2 ns
     - before
     - +0.339
     - +0.107
     - 0
     - 105,951
     - 0
     -
   * - Hold margin raised to 0.2 ns
     - after
     - +0.338
     - +0.213
     - 0
     - 111,068
     - 0
     - 26.8
   * - Clock at 10 ns
     - before
     - -3.217 (TNS -1147.1)
     - +0.107
     - 6
     - 105,951
     - 0
     -
   * - Clock at 10 ns
     - after, stage failed
     - -1.236 (TNS -765.5)
     - +0.107
     - 0
     - 105,952
     - 0
     - 36.8, whole call

Clean layout
~~~~~~~~~~~~

On the layout of the last whole sign-off, copied into ``build/eco``, nothing missed, and the written database has the
same SHA-1 as its input (``05ac5e55``). The filled database after it is byte for byte the one in ``build/full``
(``c5a0bb82``).

.. code-block:: text

   ECO before: setup 0.339 ns (TNS 0.000) at slow, hold 0.107 ns (TNS 0.000) at fast, 0 slew and 0 capacitance misses, 105951 instances, 62020 routed nets, 2754568 um of wire, 0 routing violations
   ECO: no violation, database unchanged (9.4 s)

Weakened cells
~~~~~~~~~~~~~~

The bad input in ``build/eco_bad`` was made from the same database. Three cells on the worst setup path, from
``u_midamble_estimator.next_i[3]`` to ``u_midamble_estimator.term[3][27]``, were set to their weakest drive: the
start flop from ``sdfxtp_4`` to ``sdfxtp_1``, ``_042439_`` from ``nand2_4`` to ``nand2_1`` and ``_042479_``, which
drives nine loads, from ``nand2_2`` to ``nand2_1``. Their nets were routed again, so the input was a routed layout
with no routing violation and a real setup miss of 0.717 ns. The ECO added one buffer for slew and resized two
cells, ``_042479_`` back to ``nand2_2`` among them. Hold still met its margin, so no hold cell was added, and eight
nets were routed again.

.. code-block:: text

   ECO before: setup -0.717 ns (TNS -3.365) at slow, hold 0.107 ns (TNS 0.000) at fast, 6 slew and 0 capacitance misses, 105951 instances, 62020 routed nets, 2754567 um of wire, 0 routing violations
   ECO: repairing setup under 0.05 ns, slew or capacitance limits
   ECO: 3 new, resized or moved cells, 0 removed, 8 nets routed again
   ECO after: setup 0.064 ns (TNS 0.000) at slow, hold 0.107 ns (TNS 0.000) at fast, 0 slew and 0 capacitance misses, 105952 instances, 62021 routed nets, 2754569 um of wire, 0 routing violations
   ECO after: 0 antenna violations
   ECO: repaired (18.6 s)

``make BUILD=build/eco_bad gds`` then built the final layout, and sign-off's slack and electrical checks passed on
it.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 184 s
   PASS  slack        45 of 45 items passed, 184 s
   figures: period_ns=12.5 setup_slack_ns=0.32492 hold_slack_ns=0.10737

Sign-off reads the setup slack about 0.26 to 0.29 ns better than the ECO does, on the clean layout (+0.626 against
+0.339) as on the mended one (+0.325 against +0.064), and hold the same to the picosecond. We did not trace the
setup gap. It is the same on both layouts and on the safe side, so the ECO repairs somewhat more than sign-off
needs.

Raised hold margin and a clock that cannot be met
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more runs used scratch folders (``build/eco_hold`` and ``build/eco_fail``) and called the stage as
``make route`` does, with one variable changed on the command line. With ``HOLD_SLACK_MARGIN=0.2`` the clean layout
missed at 0.107 ns, and hold repair brought it to 0.213 ns. The router padded 2,431 ends with 5,117 hold cells,
5% more instances, which is far more than a real ECO would accept, but every touched net routed clean. With the
core clock at 10 ns, setup repair could not close the gap, and the stage failed with exit status 2 and wrote no
database.

.. code-block:: text

   ECO after: setup -1.236 ns (TNS -765.496) at slow, hold 0.107 ns (TNS 0.000) at fast, 0 slew and 0 capacitance misses, 105952 instances, 62021 routed nets, 2758371 um of wire, 0 routing violations
   ECO: FAIL violations left after repair: setup

A missing constraints file and an empty one failed as well, before anything was read or written.

.. code-block:: text

   ECO: FAIL /work/main/constraints/missing.sdc is missing
   ECO: FAIL /work/main/build/eco_fail/empty.sdc defines no clock

The empty file first passed as clean, with an infinite slack. The check for a clock and for timed paths at both
corners was added after that run.

Commands
--------

The working tree's global placement and RTL had changed since ``build/full`` was built, so each ``make`` call held
the global route's database as old (``-o``). Without that, the content stamps would have rebuilt the layout from
synthesis.

.. code-block:: sh

   mkdir build/eco
   cp -a build/full/{results,logs,stamps,synth,sram,objects,reports} build/eco/
   R=results/sky130hd/lugworm/base
   cp -a build/eco/$R/5_2_route.odb build/eco/$R/5_2_route_detailed.odb
   make -o build/eco/$R/5_1_grt.odb BUILD=build/eco NUM_CORES=4 route
   cp -a build/eco build/eco_bad
   # bad input: the commands below, in the flow's environment, on build/eco_bad/$R/5_2_route_detailed.odb
   make -o build/eco_bad/$R/5_1_grt.odb BUILD=build/eco_bad NUM_CORES=4 route
   make -o build/eco_bad/$R/5_1_grt.odb BUILD=build/eco_bad NUM_CORES=4 gds
   signoff run signoff/lugworm.toml -D build=build/eco_bad --only slack,electrical -j 4 --out build/eco_bad/signoff

The bad input was made with these commands, for each of the three cells, between
``global_route -start_incremental`` and ``global_route -end_incremental``, followed by
``detailed_route -droute_end_iter 64`` and ``write_db``.

.. code-block:: tcl

   $inst swapMaster $weakest
   foreach pin [$inst getITerms] {
       set net [$pin getNet]
       if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
           odb::dbWire_destroy [$net getWire]
       }
   }

Not checked
-----------

- Sign-off was not run on the bad input before the ECO. Its miss rests on the ECO's own figures.
- On the mended layout only sign-off's slack and electrical checks ran. Routing, antennas, DRC, LVS, equivalence and
  the rest did not, and the ECO's netlist changes were not proven equal to the RTL.
- ``make signoff`` has not been run with the new stage. Its next run redoes detailed routing, since the routed
  database now has a new name, and then the ECO.
- The ECO times the flow's single view, with ``scan_en`` and ``test_mode`` free, not each sign-off mode apart.
- A slack that ends between zero and its margin passes. The raised hold margin run shows how far the router's hold
  repair goes past the margin.
- ``build/full`` predates the spare cells, so the ECO has not yet run on a layout that holds them.
