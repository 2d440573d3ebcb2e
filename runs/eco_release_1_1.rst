Release 1.1 ECO
===============

Run E1 carried out the gate-level plan of release 1.1 (run record Release 1.1 gate-level plan) on a copy of run
G's build of release 1.0, with ``make BUILD=build/mine eco handoff-eco`` at commit ``db63e1c``, and signed the
result off with ``signoff/lugworm_eco.toml`` in three side-by-side runs by group (logic and project; function;
timing and layout), at 4 threads each. DRC and LVS were not run on E1; they run in the release run.

The ECO stage
-------------

``eco/osc_limit.tcl`` reads release 1.0's ``6_final.odb``, finds the word register, its eleven saturating gates and
their two shared overflow nets by query, joins the 16 planned spares and moves 22 overflow pins and 5 release pins.
The global router follows the edit incrementally, and only the touched nets lose their wires. The stage took 7 s.

.. code-block:: text

    ECO: 16 spare cells used, 11 + 11 overflow pins and 5 release pins moved, 26 nets touched
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
    [INFO DRT-9903] check_drc: 0 violations.
    ECO figures: setup 0.736 ns at slow, hold 0.100 ns at fast, 0 slew and 0 capacitance misses, 0 routing
    violations, 0 antenna violations, 0 cells changed, 26 nets rerouted (0 outside the touched nets)

The global router met one antenna violation on a new net and mended it with a jumper, a change of layer; no diode
was added. The worst setup figure is not on an ECO path: it is release 1.0's worst path, which this stage reads at
0.776 ns on the database before fill with the router's extraction, about 0.29 ns short of sign-off. The ECO's own
paths read, with extracted wires at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Plan estimate (ns)
     - Routed (ns)
   * - ``scaled`` through ``net10304`` and cluster 48 to ``word[0]`` (the worst new path)
     - +1.75
     - +1.56
   * - ``word[13]`` through the limit to ``word[0]``
     - +6.81
     - +6.77
   * - hold through ``eco_positive_limited_n`` at the fast corner
     - not estimated
     - +0.71

A first version of the plan drove all eight sign loads from ``spare_c22_buf_1``, whose output slew read 0.82 ns at
the slow corner in the estimate, over the constraints' 0.75 ns. The release loads now take the sign through the
cluster's two inverters, and no slew, capacitance or fanout limit is broken.

Sign-off of E1
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - 7 of 7: base layers, ports, pins, pin order, outline, via4 and met5 unchanged; cells added, moved, removed and
       resized 0; nets rerouted 26, the plan's bound
   * - rtl (final netlist against the patched RTL)
     - pass, 7 of 7; 1,231 of 29,862 points rest on random cycles, as in release 1.0
   * - equiv (final netlist against the resynthesized patched RTL, 47,204 cells)
     - pass, 6 of 6
   * - bench, gatesim, coverage, mutants
     - pass: 16 bench items, 24 gate-level runs, 100% lines and branches, mutants 96.7% and 95% (the two survivors
       are release 1.0's)
   * - faults
     - 2 of 2: release 1.0's estimator in the patched copy fails the bench, and release 1.0's final layout in place
       of the ECO's fails the gate-level simulation
   * - timing and layout
     - slack, clocks, electrical, sdc, constrained, exceptions, corners, placement, macros, grid, routing, antenna,
       power and IR drop pass; setup +0.990 ns at ss, hold +0.095 ns at ff, 125.1 mW, 0.04% drop
   * - rebuilt
     - 11 of 11: ``views_1_1/`` equals the views built from E1, and the ECO's abstract equals ``views/lugworm.lef``
   * - goals, record
     - not judged by group: the bench's and the layout's figures come from other groups, and the ECO's
       configuration has no row in ``runs/signoff.csv`` before its first run with ``--record``

Two points of the configuration were settled on E1. The frozen check keeps the layers that ``layers`` names, so
the configuration names via4 and met5, the layers that the ECO must not touch; naming the changed layers, as first
written, failed every one of them with the new wiring. The first whole run of the ECO's configuration must be made
with ``--record``.

The ECO's figures at the release 1.0 paths are those of run G to the picosecond at ss, because the worst path does
not pass the changed logic. The ECO's own slack at the slow corner is +1.56 ns against about +3.0 ns on the same
bits before.
