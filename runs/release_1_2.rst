Release 1.2
===========

Release 1.2 implements release 1.1's function from the RTL, on release 1.1's outline and pins, with the clock
gating of the specification's Clocks and modes section: a gate for each SRAM port, gates inferred by synthesis for
registers that load on an enable, load enables for the estimator's and tracker's wide pipelines, and a register
tree of buffers and inverters. This record covers the fold of release 1.1 into the root, the builds that brought
the gated design to a clean layout, and the sign-off runs.

Fold and lock
-------------

Release 1.1's patch was applied to the root with ``patch -p1 --fuzz=0`` at ``10327d5``: specification, interface,
model, RTL, testbench, cases README, model tests and unit tests, and the bench's twelfth run in the design file.
The root's ``tb/`` and ``tests/cases/`` then equal the locked ones (``signoff lock``: 0 of 159 locked files missing
or changed). The ECO stage, its patch, script, configuration and checks left the root. Release 1.0's estimator is
kept as a fault (``tests/faults/release_1_0_estimator.patch``), which the bench must catch. ``.ci/run`` on a clean
clone of ``d379d93`` passed at 4 threads, with lock, design, bench (16 items), coverage and mutants passing and the
flow's placed checks, equivalence proof and early sign-off passing.

Builds of the gated design
--------------------------

The four changes were made apart (run records SRAM port clock gates, Clock gates for registers with an enable,
Load enables of the wide pipelines, and Measurements for the power plan) and merged at ``ff77113``. The merged
design was then built to GDS in ``build/full`` on 8 threads, and each build was judged by sign-off's clocks,
slack, electrical and power groups (``--only``, with an output folder of its own). Each build below found one
fault, whose fix went into the next.

.. list-table:: Builds of the merged design
   :header-rows: 1

   * - Build
     - Found
     - Fix
   * - J1
     - The SRAM clock step stopped: no tree net brought the western column's pins before the capture registers at
       the fast corner, at best 0.027 ns after them. The tree of buffers and inverters reaches the registers about
       0.85 ns sooner than release 1.1's, and the port gates add about 0.10 ns at ff.
     - The capture registers' clock runs through ``clkdlybuf4s50_2`` and ``clkdlybuf4s15_2``, which adds 0.11 ns at
       ff and 0.31 ns at ss (``SRAM_CAPTURE_DELAYS`` in the flow's configuration).
   * - J2
     - Routed with setup +1.493 ns and hold +0.110 ns by the flow's extraction. Sign-off's power check could not
       read the netlist, since each SRAM gate's enable buffer had its net's name. Clock pin slew 184 ps at the
       typical corner (limit 150): six spare flops on one ``clkbuf_2`` leaf, now that only ungated leaves take
       them (review R23). Shift port skew 1.51 ns (limit 1.2): four chains started on SRAM capture registers,
       which the delay cells clock last.
     - Enable buffers named apart from their nets. Leaf drivers grow one size for each two spare flops they take.
       Chains start on a flop that SRAM read data do not reach.
   * - J3
     - After detailed routing one SRAM ``din0`` read 0.11 ns of slew (limit 0.1) behind a ``clkinv_4`` whose own
       input edge was slow, and the timing ECO failed on it.
     - The ECO puts a ``buf_8`` beside an SRAM input that repair leaves over its limit.
   * - J4
     - Power 78.77 mW, setup +1.280 ns, hold +0.102 ns, but clock pin slew 148 ps at the typical corner, 2 ps
       under the limit, on an SRAM capture register.
     - Capture-register groups of eight in place of twelve.
   * - J5
     - The timing ECO's repair left three nets 0.04 to 0.09 ns over the 0.75 ns limit that its estimate had met,
       among them an SRAM gate's enable net.
     - The ECO aims 10% inside the slew and capacitance limits and repeats while misses are left, three rounds at
       most. The second round cleared them.
   * - J6, J7
     - Clock pin slew 154 ps: the groups, taken from west to east and then split by place, kept one register 300 um
       from its group's buffer, since it sits on the same gated clock net as the others.
     - Groups split by place until each lies within 100 um.
   * - J8
     - Setup at ss fell to +0.378 ns (release 1.1: +0.990 ns), on the estimator CORDIC's step counter into its
       datapath, whose registers sit behind the CORDIC's gate and are clocked 0.3 ns before the counter. The flow
       repaired to 0.05 ns of margin, and the same netlist had given +1.28 ns on build J4's layout.
     - Repair aims 0.6 ns inside the clock (``SETUP_SLACK_MARGIN``).
   * - J9
     - Setup +1.354 ns, power 77.85 mW, clock slew 116 ps, shift port skew 0.19 ns. Hold at ff +0.088 ns, on a
       shift register of the estimator between two gated branches, 0.007 ns under release 1.1's +0.095 ns.
     - Hold repaired to 0.12 ns at the flow's estimate (``HOLD_SLACK_MARGIN``).
   * - J10
     - Setup +1.354 ns, hold +0.102 ns, power 77.86 mW with 52.83 mW for the macros, clock slew 117 ps, shift port
       skew 0.18 ns, from sign-off's clocks, slack, electrical and power groups. The timing ECO found nothing to
       repair.
     - Released: its views were committed at ``d284dd7`` and run K signed it off.

Builds J1 to J10 ran in the same folder, each redoing the stages whose inputs changed, on 8 threads. J10 is the
layout of commit ``d284dd7``.

The register tree
-----------------

The tree builder's own report at the clock tree stage, and ``scripts/clock_trace/tree.tcl`` on the tree stage
database of build J10 with placement estimates, over the 9,500 ``clk`` registers outside the SRAM capture groups.
The fast figures use the tree stage constraints with the fast library named for the driving cells. Release 1.1's
are from run H's database (run record Clock gates for registers with an enable).

.. list-table:: The ``clk`` tree (ns)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, build J10
   * - Tree builder's latency and skew, ss
     - 3.322 to 3.417, 0.095
     - 2.510 to 2.656, 0.146
   * - Mean and latest register, ss
     - 3.524, 3.598
     - 2.708, 2.844
   * - Mean and latest register, ff
     - 1.366, 1.395
     - 1.101, 1.151
   * - Latest SRAM capture register, ss and ff
     - 4.752, 1.802
     - 4.269, 1.670
   * - SRAM pins at most, and capture registers from, ss (SRAM clock step)
     - 4.101, 4.412
     - 3.901, 4.188
   * - The same at ff
     - 1.641, 1.666
     - 1.605, 1.629

By the script, the ``clk`` tree of build J10 holds 1,229 buffers and inverters of four families, 54 delay cells of
the SRAM capture groups and 361 clock gates; each gated branch gets a tree of its own. Its skew is larger than
release 1.1's, the gated branches being balanced coarsely, and every clock check of sign-off passes.

Run K: sign-off
---------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` from a clean checkout of ``d284dd7``, with build J10's folder
copied in, so that only the hand-off views (rebuilt byte for byte) and the sign-off steps ran.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   ERROR faults       3 of 4 items passed
           error release_1_0_estimator: patch exited with 1: 2 out of 5 hunks FAILED
   figures: power_mw=77.859 setup_slack_ns=1.3544 hold_slack_ns=0.10179
   SIGNOFF FAIL lugworm (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The fault patch of release 1.0's estimator had been made against the estimator before its pipeline enables. It was
made anew at ``650fbcd``, as a change of the word to release 1.0's 16-bit saturation, and sign-off's fault check
passed on build J10's layout, the bench failing on it (``oscillator word 32767 is outside the 12-bit range``).
Every other step of run K passed:

.. code-block:: text

   PASS own checks
   PASS sram slew: every SRAM input within 0.1 ns at slow in func
   rail VDD: 70 met5 straps, 140 sources, worst drop 4.73 mV (0.263% of 1.8 V)
   rail VSS: 71 met5 straps, 142 sources, worst drop 4.73 mV (0.263% of 1.8 V)
   PASS static drop at the strap ends, every rail within 3%
   decap total: 238620 instances, 9440.540 pF
   PASS abstract comparison: outline 2900.3 x 1942.08 um, 199 pins with 338 shapes equal to views_1_1/lugworm.lef

The worst setup path at ss in ``func`` runs from ``u_interpolator.stage0_y_i[1]`` to
``u_interpolator.stage1_ic_high[19]``, +1.354 ns (data arrival 12.925 ns, required 14.279 ns). The worst hold path
at ff runs from ``pwdata[5]`` to ``u_apb_regs.modulation[1]``, whose clock comes through the inferred gate
``clockgate$_317``, +0.102 ns. The worst hold between registers is in ``shift``, from the estimator's
``window_i[3][13]`` to ``window_i[4][13]``, +0.105 ns. Sign-off's rtl check proved 8,530 of 9,752 registers' next
states and settled the others by 64 random runs of 20,000 cycles with no difference.

Run L: the release bars
-----------------------

``signoff run signoff/lugworm.toml -D build=build/full --release -j 8`` from a clean checkout of ``31db459``, which
adds the remade fault patch and run K's record to ``d284dd7``, on a copy of run K's build folder.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       20 of 20 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS lugworm: 32 passed; not applicable: frozen, levels

The own power runs
------------------

``make power-report`` on build J10's layout, with the typical corner's parasitics of sign-off's power check
(``POWER_SIGNOFF`` set to that run's output folder), simulates the final netlist on three workloads. Run Q2, the
stream idle with both clocks running for 20,000 cycles, passed, and the timer gave 7.884 mW for the cells and macros
with its activity, 57.88 mW with the limits' 50 mW for the macros (release 1.1, run P2: 108.48 mW). Runs Q1, the
bench's workload, and Q3, back to back, stalled at the first held symbol (``run limit of 400000 cycles reached at
input line 1920``), with the kit's models, and again with models of our own for every flop and clock gate. Sign-off's
gate-level simulation of the same netlist passed all 24 bench runs, so the netlist is taken to be right. The power
table of release 1.2 was therefore not written, and runs Q1 and Q3 gave no figure (run record Trace of the kit's
scan flop models in the power runs).

.. code-block:: text

   make power-report POWER_SIGNOFF=build/full/so_quick8 POWER_REPORT_BUILD=build/power_report_12 \
       POWER_REPORT_TABLE=runs/power_table_1_2.rst "POWER_REPORT_SIGNOFF_NAME=Run J10 (sign-off power check)" \
       NUM_CORES=4
   make build/power_report_12/idle/instances.tsv POWER_SIGNOFF=build/full/so_quick8 \
       POWER_REPORT_BUILD=build/power_report_12 -o build/power_report_12/activity/idle.saif
   Total                4.792086e-03 2.995885e-03 9.617768e-05 7.884148e-03 100.0%

What was not checked
--------------------

Release 1.2's figures of the SRAM paths, the power and the drop rest on the SRAMs' typical-only view and are
estimates. The SRAM input slew reads 0.097 ns at ss against release 1.1's 0.080 ns, within the 0.1 ns limit: the
flow's repair holds the pins to the limit itself, and the timing ECO's 10% margin applies only when it has a miss to
repair. Builds J1 to J10 were judged by sign-off's groups named above, not by its whole run; only run K and run L
are whole runs.
