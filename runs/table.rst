Runs
====

Every run is the full RTL on sky130hd at 12.5 ns, on 8 threads unless its row names another count. Slack is at ss_100C_1v60 and hold at
ff_n40C_1v95, both in the worst mode; the placement run's hold is with ideal clocks. Figures marked "flow" are
the flow's own estimates, and the others are sign-off's, from extracted parasitics. Paths through the SRAMs rest
on their typical-only view up to release 1.2 and on the measured corner views from release 1.3, and are estimates. Overflow counts the gcell edges over the global router's reserve
after the last global route; each was within the layer's real tracks. DRC counts the router's markers and those
of the kit's deck. Area is the flow's design area with the macros, and its utilization.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P, CI flow
     - detailed placement
     - +0.399 (flow)
     - 0
     - +0.47 (flow)
     - 0.099 (placer)
     - not run
     - 2,576,056, 47%
     - ``ci_flow.rst``, ``placement_first.rst``
   * - A, ``build/full``
     - GDS, whole sign-off
     - +1.115
     - 0
     - +0.089
     - 0
     - 0 and 0
     - 2,615,444, 47%
     - ``signoff_first.rst``, ``clock_tree_first.rst``, ``global_route_first.rst``
   * - B, ``build/full2``
     - GDS, sign-off of timing only
     - not read
     - not read
     - -0.271 (shift, slow corner)
     - 4
     - 0 and not run
     - 2,603,547, 47%
     - ``clock_tree_first.rst``
   * - C, ``build/full3``
     - GDS, sign-off of timing, logic and routing
     - +0.626
     - 0
     - +0.107
     - 2
     - 0 and not run
     - 2,591,217, 47%
     - ``clock_tree_first.rst``
   * - D, ``make signoff``
     - GDS, whole sign-off
     - +0.626
     - 0
     - +0.107
     - 2
     - 0 and 0
     - 2,591,217, 47%
     - ``signoff_second.rst``
   * - E, ``make signoff``
     - whole sign-off again on run D's layout, with the final testbench
     - +0.626
     - 0
     - +0.107
     - 2
     - 0 and 0
     - 2,591,217, 47%
     - ``signoff_third.rst``
   * - F, ``make signoff`` from a clean checkout of ``8223490``
     - GDS, whole sign-off with ``--record``, then ``--release``
     - +0.990
     - 0
     - +0.095
     - 2
     - 0 and 0
     - cells 635,872 and macros, 47.1% (sign-off)
     - ``signoff_fourth.rst``, ``release_1_0.rst``
   * - G, ``make signoff`` from a clean checkout of ``d2c1ab3``, release 1.0
     - GDS, whole sign-off with ``--record``, then ``--release``; the same layout as run F (DEF, GDS, netlist, SPEF)
     - +0.990
     - 0
     - +0.095
     - 2
     - 0 and 0
     - cells 635,872 and macros, 47.1% (sign-off)
     - ``release_1_0.rst``, ``acceptance.rst``
   * - E1, release 1.1 ECO on a copy of run G's build, ``db63e1c``
     - metal-only ECO to GDS, the ECO's sign-off by group without DRC and LVS
     - +0.990
     - 0
     - +0.095
     - none (incremental route of 26 nets)
     - router 0, deck not run
     - cells 635,872 and macros, 47.1% (sign-off)
     - ``eco_plan.rst``, ``eco_release_1_1.rst``
   * - H, ``make signoff`` from a clean checkout of ``256a45a``, release 1.1
     - release 1.0 to GDS and whole sign-off, then the ECO and its whole sign-off, both with ``--record``
     - +0.990
     - 0
     - +0.095
     - 0 (release 1.0), none (ECO)
     - 0 and 0, both configurations
     - cells 635,872 and macros, 47.1% (sign-off)
     - ``release_1_1.rst``, ``eco_release_1_1.rst``
   * - I, ``make signoff`` from a clean checkout of ``1bcd251`` on a copy of run H's build, release 1.1
     - both sign-offs and own checks again, stages with unchanged inputs kept, then the ECO's ``--release``
     - +0.990
     - 0
     - +0.095
     - 0 (release 1.0), none (ECO)
     - 0 and 0, both configurations
     - cells 635,872 and macros, 47.1% (sign-off)
     - ``release_1_1.rst``, ``release_1_1_review.rst``
   * - J10, build of ``d284dd7`` in ``build/full``, release 1.2
     - GDS, sign-off's clocks, slack, electrical and power groups
     - +1.354
     - 0
     - +0.102
     - 1
     - 0 (router)
     - cells 617,280 and macros (sign-off)
     - ``release_1_2.rst``
   * - K, ``make signoff`` from a clean checkout of ``d284dd7`` on a copy of build J10, release 1.2
     - whole sign-off with ``--record``, own checks, strap ends, decap, abstract comparison
     - +1.354
     - 0
     - +0.102
     - 1
     - 0 and 0
     - cells 617,280 and macros (sign-off)
     - ``release_1_2.rst``
   * - L, ``signoff run --release`` from a clean checkout of ``31db459`` on a copy of run K's build, release 1.2
     - whole sign-off with the release bars
     - +1.354
     - 0
     - +0.102
     - 1
     - 0 and 0
     - cells 617,280 and macros (sign-off)
     - ``release_1_2.rst``
   * - X, build of ``152198c`` in ``build/full``, release 1.2's RTL on the measured views, 5 threads
     - routing ECO, stopped on setup
     - -2.497 (flow)
     - -179.7 (flow)
     - +0.105 (flow)
     - not read
     - 0 (router)
     - not read
     - ``release_1_3.rst``
   * - Y, X with the data banks' read registers, 5 threads
     - routing ECO, stopped on setup
     - -1.820 (flow)
     - -505.8 (flow)
     - +0.110 (flow)
     - not read
     - 0 (router)
     - not read
     - ``release_1_3.rst``
   * - X3 and Y3, the pins leading their capture registers by 0.9 ns, 7 threads
     - routing ECO, stopped on setup and hold
     - -0.717 and +0.264 (flow)
     - -15.3 and 0 (flow)
     - -0.298 and -0.279 (flow)
     - not read
     - 0 (router)
     - not read
     - ``release_1_3.rst``
   * - M2, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean checkout of ``ea7f897``, release 1.3
     - whole sign-off with ``--record``, own checks, strap ends, decap, abstract comparison
     - +0.304
     - 0
     - +0.095 (+0.062 at ss)
     - not read
     - 0 and 0
     - cell area 650,110, 47.3% (sign-off)
     - ``release_1_3.rst``
   * - N, ``signoff run --release`` from a clean checkout of ``26124d5`` on run M2's build, release 1.3, 8 threads
     - whole sign-off with the release bars; failed on the four pending slew items
     - +0.304
     - 0
     - +0.095 (+0.062 at ss)
     - not read
     - 0 and 0
     - cell area 650,110, 47.3% (sign-off)
     - ``release_1_3.rst``
   * - W1 to W4, ``make BUILD=build/full gds`` in one clone at ``acb2212`` (empty build folder), ``6f2acaa``,
       ``a6c891f`` and ``2b8e2b4``, default thread count (14 for the layout)
     - layout to GDS; files compared with run M2's
     - as run M2
     - as run M2
     - as run M2
     - not read
     - not read
     - ``6_final.v``, ``.def`` and ``.gds`` equal to run M2's
     - ``layout_threads.rst``
   * - Z, the table collected from the extracted results, at ``bd5c8c1``, 14 threads
     - layout to the routing ECO, which stopped on setup at ss
     - -1.284 (flow), -1.410 (OpenSTA, estimate); tt +1.292
     - -304.1 (flow)
     - +0.109 (flow)
     - not read
     - 0 (router)
     - not read
     - ``sram_read_decision.rst``
   * - O0, the development checkout at ``bcb32a4`` (table on the extracted basis, ECO carrying the listed miss),
       default thread count; ``signoff run --only slack,electrical,clocks``
     - layout to GDS; sign-off's timing groups, which failed clock pin slew at tt (156.07 ps)
     - -1.399 (listed miss); tt +1.294
     - -324.2 (sign-off, read paths only)
     - +0.104
     - not read
     - 0 (router)
     - not read
     - ``release_1_4.rst``
   * - O, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``a58d4c5``, release 1.4, default thread
       count (14 for the layout)
     - whole sign-off with ``--record``, own checks, strap ends, decap, abstract comparison; SIGNOFF OPEN on the
       pending items only
     - -1.399 (listed miss); +1.490 off the read paths; tt +1.294
     - -324.7 (read paths only)
     - +0.104 (+0.469 at ss)
     - not read
     - 0 and 0
     - cell area 652,812, 47.4% (sign-off)
     - ``release_1_4.rst``
   * - Q, ``signoff run --release`` from a clean checkout of ``3c25678`` on run O's build, release 1.4, 8 threads
     - whole sign-off with the release bars; failed only on the eight pending items (setup and pulse width at ss, the
       listed miss; read data slew at every corner)
     - -1.399 (listed miss)
     - -324.7 (read paths only)
     - +0.104 (+0.469 at ss)
     - not read
     - 0 and 0
     - cell area 652,812, 47.4% (sign-off)
     - ``release_1_4.rst``
   * - W5, ``make BUILD=build/full gds NUM_CORES=14`` from a clean checkout of ``1fa3e7e`` (release 1.3), empty build
       folder
     - layout to GDS; files compared with run M2's
     - as run M2
     - as run M2
     - as run M2
     - not read
     - not read
     - ``6_final.v``, ``.def`` and ``.gds`` equal to run M2's
     - ``release_1_4.rst``
   * - T1, ``make shaper-window`` and ``make shaper-window-signoff`` at ``cabb59e`` on run O's routed layout, a
       rise-delaying shaper in front of each of the 20 port clock gates (trial, not a release)
     - shapers placed and routed incrementally, fill and decap removed; sign-off's ``slack`` alone
     - -1.783 (release 1.4's lags kept); pulse width -0.297
     - -479.8
     - -0.839 at ff, -2.104 at ss (port clock gates' enables)
     - not read
     - 0 (router) and not run
     - not read
     - ``sram_shaper_window.rst``
   * - R1, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``0214025``, release 1.5, default thread
       count (14 for the layout)
     - whole sign-off with ``--record``, own checks, strap ends, decap, abstract comparison; SIGNOFF OPEN on the
       pending items only; layout files equal run O's
     - -1.399 (listed miss)
     - -324.7 (read paths only)
     - +0.104 (+0.469 at ss)
     - not read
     - 0 and 0
     - cell area 652,812, 47.4% (sign-off)
     - ``release_1_5.rst``
   * - R2, ``signoff run --release`` from a clean checkout of ``b387bdf`` on run R1's build, release 1.5, 8 threads
     - whole sign-off with the release bars; failed only on the eight pending items
     - -1.399 (listed miss)
     - -324.7 (read paths only)
     - +0.104 (+0.469 at ss)
     - not read
     - 0 and 0
     - cell area 652,812, 47.4% (sign-off)
     - ``release_1_5.rst``
   * - T2, ``make gds`` at ``e6d2867`` on a provisional drawn table (read rows from some clock slews, placeholder
       pulse widths at tt and ff) in a scratch clone, then ``signoff run --only timing`` (trial, not a release)
     - layout to GDS with the ECO; sign-off's ``slack``, ``electrical`` and related groups alone
     - -3.34 (read paths; +0.778 flow on every other path)
     - -1,019 (read paths only)
     - +0.099
     - not read
     - 0 (router) and not run
     - not read
     - ``release_1_6.rst``
   * - T3, trial T2 with the SRAM capture delays extended to fifteen ``clkdlybuf4s50_2`` (trial, not a release)
     - layout to the ECO, which stopped on the misses left
     - -5.336 flow at slow (the capture registers' paths); read paths +0.357 flow
     - -2,394 (flow)
     - +0.107 flow at fast; -1.48 at ss on E's port 0 read data
     - not read
     - 0 (router)
     - not read
     - ``release_1_6.rst``
   * - R3, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``dc85148``, release 1.6, default thread
       count (14 for the layout)
     - whole sign-off with ``--record``, own checks, strap ends, decap, abstract comparison; SIGNOFF OPEN on the
       pending items only; layout files equal those of the build that wrote the committed views
     - -3.680 (listed miss; +1.206 on every other path)
     - -1,162 (read paths only)
     - +0.107 (+0.468 at ss)
     - not read
     - 0 and 0
     - cell area 654,251, 47.4% (sign-off)
     - ``release_1_6.rst``
   * - R4, ``signoff run --release`` from a clean checkout of ``c5cbe5d`` on run R3's build, release 1.6, 6 threads
     - whole sign-off with the release bars; failed only on the eleven pending items, ``lock``, ``rebuilt`` and
       ``record`` passed
     - -3.680 (listed miss)
     - -1,162 (read paths only)
     - +0.107 (+0.468 at ss)
     - not read
     - 0 and 0
     - cell area 654,251, 47.4% (sign-off)
     - ``release_1_6.rst``
   * - R5, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``39b7d7e``, release 1.7's RTL, pinned 14
       threads for the layout
     - whole sign-off with ``--record``, own checks, strap ends, decap, abstract comparison; SIGNOFF FAIL on
       ``rebuilt`` (release 1.6's views still committed) and the mutants baseline, open on the pending items; the own
       scan trace failed on a ``bufinv``
     - -3.231 (listed miss; +1.389 on every other path)
     - -993 (read paths only)
     - +0.108 (+0.470 at ss)
     - not read
     - 0 and 0
     - cell area 656,139, 47.4% (sign-off)
     - ``release_1_7.rst``
   * - R6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``98c7cd7``, release 1.7, pinned 14 threads
       for the layout
     - whole sign-off with ``--record``, own checks, strap ends, decap, abstract comparison; SIGNOFF OPEN on the
       twelve pending items only; layout files equal run R5's
     - -3.231 (listed miss; +1.389 on every other path)
     - -993 (read paths only)
     - +0.108 (+0.470 at ss)
     - not read
     - 0 and 0
     - cell area 656,139, 47.4% (sign-off)
     - ``release_1_7.rst``
   * - V4 to V6, ``make power-report`` on run R6's build, release 1.7
     - power on the final netlist: bench's workload, idle, back to back
     - as R6
     - as R6
     - as R6
     - not read
     - not run
     - as R6
     - ``release_1_7.rst``, ``power_table_1_7.rst``
   * - R7, ``signoff run --release`` from a clean checkout of ``3408688`` on run R6's build, release 1.7, 8 threads
     - whole sign-off with the release bars; failed only on the twelve pending items, ``lock``, ``rebuilt`` and
       ``record`` passed
     - -3.231 (listed miss)
     - -993 (read paths only)
     - +0.108 (+0.470 at ss)
     - not read
     - 0 and 0
     - cell area 656,139, 47.4% (sign-off)
     - ``release_1_7.rst``
   * - R8, ``signoff run --only design,bench,mutants`` on the working tree of ``2e8812e`` with the new testbench,
       release 1.8, 8 threads
     - design, bench and mutants; the mutants check passed both bars (29 of 30, 19 of 20) and failed only on its
       pending row, which was then removed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_8.rst``
   * - R9, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``c31833f``, release 1.8, pinned 14 threads
       for the layout
     - whole sign-off with ``--record``, own checks, strap ends, decap, abstract comparison; SIGNOFF OPEN on the
       eleven pending items only, 29 passed; layout files equal runs R5 and R6's
     - -3.231 (listed miss; +1.389 on every other path)
     - -993 (read paths only)
     - +0.108 (+0.470 at ss)
     - not read
     - 0 and 0
     - cell area 656,139, 47.4% (sign-off)
     - ``release_1_8.rst``
   * - R10, ``signoff run --release`` from a clean checkout of ``7c5112d`` on run R9's build, release 1.8, 8 threads
     - whole sign-off with the release bars; failed only on the eleven pending items, 30 passed, ``lock``,
       ``rebuilt``, ``mutants`` and ``record`` among them
     - -3.231 (listed miss)
     - -993 (read paths only)
     - +0.108 (+0.470 at ss)
     - not read
     - 0 and 0
     - cell area 656,139, 47.4% (sign-off)
     - ``release_1_8.rst``
