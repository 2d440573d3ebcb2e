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
