Clock gates for registers with an enable
========================================

Release 1.1 kept 3,914 registers with a load enable behind their enable multiplexers, because synthesis inferred
no clock gates (Power plan for the next release, candidate B). Synthesis now turns those enables into gates of the
kit's ``sdlclkp``, and the tree builder gets the mixed cell list of run D's tree (candidate D). Both changes are in
the flow alone. The build ran from synthesis to the clock tree stage (``make BUILD=build/B NUM_CORES=4 cts``) and is
judged there against release 1.1's build of run I.

Why synthesis gated nothing
---------------------------

With clock gating asked for, synthesis still gated only 13 bits of the register file. Without the constraints it
gated 4,131 bits, so the constraints themselves stopped it. Trials with parts of ``constraints/func.sdc`` showed
the cause. Every core register is cleared by ``core_rst_n``, which is ``rst_n`` through the reset synchronizer or
``rst_n`` itself when ``test_mode`` is high. Synthesis times an enable through the clear-to-output arc of the
register that drives it, and it does not apply the case analysis on ``test_mode``. The path from ``rst_n`` then
either starts at an untimed port or lies under the constraints' ``set_max_delay`` on ``rst_n``, and synthesis keeps
the multiplexer of any enable on such a path. Timing ``test_mode`` alone, or ``rst_n`` alone, changed nothing.

Synthesis therefore reads its own copy of the constraints, written by the synthesis script, in which ``rst_n``,
``presetn`` and ``test_mode`` are inputs at their clock's edge in place of the resets' bounds. The layout, the checks
and sign-off read ``constraints/func.sdc`` unchanged.

Group size
----------

A register's clock pin draws about 3.4 uW (Power plan for the next release, B). The gate's own clock pin, from the
typical Liberty, takes about 0.028 pJ a cycle and 3.6 fF, about 3.1 uW at 80 MHz, which is one register's worth.
The drivers that the tree adds in front of the gate and behind it cost about as much again, so a gate costs about
6.2 uW. A closed gate saves each of its n registers 3.4 uW, and an open one nothing. At the duty measured on the
existing gates (open 20% of the cycles on the bench's workload and 54% back to back), n registers save 2.7 n and
1.6 n uW. A gate then pays from three registers on the bench's workload and from four back to back. In area the
gate (20.0 um2) replaces n multiplexers (``mux2_1``, 11.3 um2), which pays from two. We set the least group to four
bits. In trials on the first build below, the netlist was the same at three and four bits, and two bits added three
gates for ten bits.

A first build also gated 433 registers that already sit behind an instantiated gate. Their clock then passed two
gates in series, which the tree builder did not balance. The worst setup path at the tree stage launched from
``u_combiner.u_refiner.decision_q[2]`` behind both gates at 3.28 ns and was captured behind one at 2.92 ns, and
setup read 0.48 ns. The same netlist on the placement before the chain end fix below read 0.958 ns, so the
placement moves this figure too. Such registers now get no second gate, which costs little power, since their
instantiated gate already stops them.

.. list-table:: Synthesis against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Now
   * - Cells
     - 47,144
     - 42,782
   * - Area with the macros (um2)
     - 2,398,217.7
     - 2,368,267.7
   * - Area of the cells alone (um2)
     - 491,092
     - 461,142
   * - Clock gates (``sdlclkp_2``)
     - 26
     - 290 (264 inferred)
   * - Registers behind an inferred gate
     - 0
     - 3,665 (3,652 on ``clk``, 13 on ``pclk``)
   * - Registers with an enable left ungated
     - 3,914
     - 276 in groups under four bits, 4 with an untimed enable

The 13 register file bits on ``pclk`` keep their multiplexer beside the gate, because their enable is unknown while
``presetn`` holds them. The registers still pair one to one with the RTL.

Test enables
------------

Synthesis ties the test enable (``SCE``) of every gate that it infers to a low tie cell. The scan swap after the
floorplan moves each of them to ``scan_en`` and stops on a test enable that is on any other net. It moved 264, and
the scan enable tree then served 10,022 pins (9,732 flops and 290 gates). All 9,732 flops were swapped and stitched
into chains of 1,380 and 72.

The first build that carried the new gates failed the chain check of ``scripts/check_floorplan.tcl``:

.. code-block:: text

   FAIL chain 1 ends on u_midamble_estimator.osc_word\[12\]$_DFFE_PP0P_, which feeds one flop alone, as a synchronizer's first stage

Placement had put a buffer behind that flop, whose output reaches a port and one flop's data pin. The stitcher saw
only the buffer and took the flop as a chain's end, while the check looks through buffers and counts cell pins
alone. The stitcher now follows buffers and inverters as the check does, and the check passes.

The tree
--------

The tree builder gets ``buf``, ``clkbuf``, ``inv`` and ``clkinv`` cells (``CTS_BUF_LIST``), the list of run D's
tree in the run record Trace of the register tree's insertion delay. Figures below are from
``scripts/clock_trace/tree.tcl`` on each ``4_cts.odb`` with placement estimates, over the 9,500 ``clk`` registers
outside the capture groups. The ff figures use the tree stage constraints with the fast library named for the
driving cells, since those constraints name the slow one. The spread is the latest less the earliest arrival.

.. list-table:: The ``clk`` tree at the clock tree stage (ns)
   :header-rows: 1

   * - Figure
     - Release 1.1, ss
     - Now, ss
     - Release 1.1, ff
     - Now, ff
   * - Earliest register
     - 3.472
     - 2.621
     - 1.315
     - 1.048
   * - Mean
     - 3.524
     - 2.704
     - 1.366
     - 1.084
   * - Latest
     - 3.598
     - 2.821
     - 1.395
     - 1.136
   * - Spread
     - 0.126
     - 0.200
     - 0.080
     - 0.088
   * - Latest capture register
     - 4.752
     - 3.957
     - 1.802
     - 1.566

The tree builder's own report gives 2.509 to 2.669 ns and a skew of 0.160 ns (release 1.1: 3.322 to 3.417 ns,
0.095 ns). It built 1,946 buffers and inverters against 886, with 1,467 leaf drivers against 662 and depth 11 to 14
against 10 to 11. It counted the same 9,660 sinks, through the gates, and said nothing else about the gated
branches. Repair sized the gates to 216 ``sdlclkp_1``, 39 ``sdlclkp_2`` and 33 ``sdlclkp_4``. The latest register
now lies behind an inferred gate (``clockgate$_169``, at 2.488 ns) with two inverter levels after it.

Slack and the SRAM clock
------------------------

.. list-table:: Worst slack (ns), placement estimates
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Now
   * - Placement, setup at ss
     - 0.352
     - 0.604
   * - Placement, hold at ff
     - 0.105
     - 0.140
   * - Clock tree stage after repair, setup at ss
     - 0.984
     - 1.206
   * - Clock tree stage after repair, hold at ff
     - 0.100
     - 0.100
   * - Hold buffers added at the clock tree stage
     - 107
     - 86

The SRAM clock step reports the pins at most 3.215 ns and the capture registers from 3.600 ns at ss (release 1.1:
4.101 and 4.412 ns), and 1.376 and 1.416 ns at ff (1.641 and 1.666 ns). The pins lead by 0.385 ns at ss and
0.040 ns at ff, against 0.311 and 0.025 ns.

Equivalence and sign-off
------------------------

``make BUILD=build/B NUM_CORES=4 equivalence`` proved both steps (RTL to synthesized netlist, and synthesized to
placed netlist with ``scan_en`` at 0), each with the verdict EQUIVALENT. ``make check-placed`` and ``make
check-floorplan`` passed. Sign-off's ``lock``, ``design``, ``rtl`` and ``equiv`` groups passed on the tree stage
database, written as DEF under the final DEF's name in a folder of its own, with ``-j 4``. As in release 1.1, the
``rtl`` check settles part of the compare points by random cycles:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 505 s
           note: not a full proof: 1226 of 29862 compare points rest on 20000 random cycles (u_combiner.correction6[0], ...)

What was not run
----------------

The design was not routed, and sign-off's timing, clock, power and shift checks did not run, nor the shift
simulation or the bench on the netlist. No power figure was taken, so the saving of the gates and the cost of the
larger tree are both unmeasured. The slack figures are the flow's estimates. Paths through the SRAMs rest on their
typical-only view and are estimates.
