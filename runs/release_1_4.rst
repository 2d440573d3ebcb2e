Release 1.4
===========

Release 1.4 puts the extracted netlist's SRAM figures into the committed table and closes the layout on them. The
characterization and the decision that 80 MHz at ss is a listed miss are in their own records (SRAM read on the
extracted netlist, SRAM read patterns and the ss misread, SRAM read at ss: the course of release 1.4). This record
covers what the flow needed to carry that miss, the layout and the sign-off runs O and Q.

The table on the extracted basis
--------------------------------

``make sram-timing`` now runs ``char/collect.py --basis extracted``, and the table holds no scaled row. Against
release 1.3's table the read access grows by 1.5 to 2.2 ns at ss, 1.1 to 1.7 ns at tt and 1.3 to 1.4 ns at ff, the
valid time by 1.9 to 2.1 ns at ss, 1.3 ns at tt and 0.9 ns at ff, and the minimum low phase by 2.7 ns at ss. The
layout was built from it at the default thread count in the development checkout first and then again from a clean
checkout in run O, and the two gave the same GDS and the same hand-off views, byte for byte.

The routing ECO and the listed miss
-----------------------------------

Run Z, the trial on the same views, stopped in the routing ECO, whose last check failed on setup at the slow corner
(-1.284 ns, TNS -304.1, every failing endpoint a capture register of a macro's read data). No repair outside the
macro can shorten that path, since each read data pin drives one capture register beside it and the register already
clocks as late as the valid time allows. The ECO now times the paths that start at a macro's clock pin on their own,
reports their worst at the slow corner as the listed miss, and judges and repairs every other path with those paths
out of setup. The exception lives in the ECO's session only. Sign-off times every path and lists the ss items as
pending. A repair that lengthened the read paths by more than 0.05 ns would fail the ECO. On the first build::

    ECO before: setup 1.425 ns (TNS 0.000) at slow, hold 0.109 ns (TNS 0.000) at fast, 2 slew and 0 capacitance misses, ...
    ECO before: setup of the macros' reads at slow, the listed miss: -1.284 ns at u_data_buffer.g_hold[1].word[15]$_DFF_P_/D
    ECO: repairing slew or capacitance limits
    ECO after: setup 1.425 ns (TNS 0.000) at slow, hold 0.109 ns (TNS 0.000) at fast, 0 slew and 0 capacitance misses, ...
    ECO: repaired (16.2 s)

Clock pin slew at tt
--------------------

Sign-off's timing groups on that first layout (``signoff run --only slack,electrical,clocks``) failed on one item
that the decision does not cover. The leaf ``clkbuf_leaf_22_clk``, a ``buf_6`` driving nine clock gates and the
spare flop ``spare_c67_flop_1`` over about 160 um, gave the spare flop 156.07 ps of clock slew at tt, over the
specification's 150 ps. The flow's session loads only the slow and fast corners, so nothing before sign-off read
it. The ECO now reads the routed layout at tt in a session of its own, with the kit's nominal extraction, and grows
the driver of every clock net with a register clock pin over 135 ps by one size in its repair round::

    ECO before: clock pin slew at typical 165.9 ps at spare_c67_flop_1/CLK, 10020 pins
    ECO: clkbuf_leaf_22_clk from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_8, spare_c67_flop_1/CLK at 165.9 ps
    ECO: clkbuf_leaf_35_clk from sky130_fd_sc_hd__buf_8 to sky130_fd_sc_hd__buf_12, spare_c13_flop_1/CLK at 154.6 ps
    ECO after: clock pin slew at typical 137.7 ps at spare_c67_flop_1/CLK, 10020 pins

The router's extraction reads the net about 10 ps slower than sign-off's. Sign-off then read 131.48 ps at tt
(``spare_c42_flop_1``), and setup and hold did not move.

.. list-table:: Sign-off's timing groups before and after the clock fix (``--only slack,electrical,clocks``)
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Clock pin slew at tt
     - 156.07 ps, 1 pin over
     - 131.48 ps
   * - Setup at ss (listed miss)
     - -1.3991 ns
     - -1.3991 ns
   * - Hold at ff
     - not read
     - +0.10431 ns

Run O: make signoff from a clean checkout
-----------------------------------------

Run O is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``a58d4c5`` into an empty build folder,
at the Makefile's default thread count (14 for synthesis and the layout, 8 for sign-off). Synthesis and the layout
to GDS took about 4 minutes, the hand-off views 2, the sign-off command 36 (DRC 33 of them, beside the other checks)
and the own checks, the drop at the strap ends and the decap report 17. The GDS and every hand-off view equal the
development build's, and sign-off's ``rebuilt`` compared the committed views with the build::

    PASS  rebuilt      10 of 10 items passed, 2 s
    OPEN  electrical   13 of 19 items passed, 260 s
    OPEN  slack        43 of 45 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  lvs          10 of 10 items passed, 1086 s
    PASS  drc          3 of 3 items passed, 1980 s
    SIGNOFF OPEN lugworm (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, levels, record

The open items are the pending ones and no other::

    setup/func/ss_100C_1v60: -1.3991 ns (at least 0), u_data_buffer.u_sram_d1.u_macro/dout1[15] to u_data_buffer.g_hold[1].word[15]$_DFF_P_/D; 384 of 20773 endpoints miss
    pulse_width/func/ss_100C_1v60: -2.5994 ns (at least 0), u_data_buffer.u_sram_d3.u_macro/clk0; 20 of 10040 endpoints miss
    slew/func/ss_100C_1v60: 992 pins over; worst u_data_buffer.u_sram_d3.u_macro/dout0[0] 1.726 ns (at most 0.75)
    slew/func/tt_025C_1v80: 992 pins over; worst u_data_buffer.u_sram_d5.u_macro/dout1[25] 1.647 ns (at most 0.75)
    slew/func/ff_n40C_1v95: 992 pins over; worst u_data_buffer.u_sram_d1.u_macro/dout1[12] 1.242 ns (at most 0.75)

with the same three slew items in ``shift``. Every one of the 992 pins over is a macro's read data pin. The project's
own checks all passed, with the ss phases reported as the listed miss::

    func/ss_100C_1v60 low: 5.405 ns at u_data_buffer.u_sram_d3.u_macro/clk0, at least 9.247 ns (measured minimum plus 10%), margin -3.841 ns
    LISTED sram pulse func/ss_100C_1v60: 20 phases short, a listed miss
    func/tt_025C_1v80 low: 5.766 ns at u_data_buffer.u_sram_d3.u_macro/clk0, at least 5.380 ns (measured minimum plus 10%), margin 0.386 ns
    PASS sram pulse func/tt_025C_1v80: 40 phases at 20 pins
    func/ff_n40C_1v95 low: 5.908 ns at u_data_buffer.u_sram_d3.u_macro/clk0, at least 3.733 ns (measured minimum plus 10%), margin 2.175 ns
    PASS sram lag comparison: 22 pins and corners, no lag grown by more than 0.35 ns
    PASS slew test: the planted design limit of 1.5 ns is caught
    PASS static drop at the strap ends, every rail within 3%
    PASS abstract comparison: outline 2900.3 x 1942.08 um, 199 pins with 338 shapes equal to views_1_2/lugworm.lef

The own SRAM path report (``scripts/checks/sram_paths.tcl``, func mode, sign-off's parasitics) and a scratch
OpenSTA session with the paths from the macros' clock pins set false for setup give the worst macro path beside the
worst of the rest:

.. list-table:: Worst paths of run O's layout in func (ns)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup, block (sign-off)
     - -1.399
     - +1.294
     - +2.047
   * - Setup, from a read data pin
     - -1.397 (D1 ``dout1[15]``)
     - +1.294 (E ``dout0[24]``)
     - +2.047 (D1 ``dout1[15]``)
   * - Setup, every path that starts elsewhere
     - +1.490
     - +3.952
     - +4.672
   * - Setup at a macro input
     - +5.526
     - +8.725
     - +9.993
   * - Hold, block (sign-off)
     - +0.469
     - +0.210
     - +0.104
   * - Hold from a read data pin (valid time, R28)
     - +0.968
     - +0.651
     - +0.505
   * - Hold at a macro input
     - +1.012
     - +0.412
     - +0.192

The capture registers clock 3.2 to 3.7 ns after their macro's pin at ss and 1.1 to 1.3 ns at ff (the step's lag
table), and the routed lags grew by at most 0.135 ns from the step's. SRAM inputs read at most 0.075 ns at ss, and
the clock pins 0.147 ns. Power 80.27 mW, of which the macros 52.81 mW. ``make power-report`` on the same layout
(runs V1 to V3) gave 80.52, 59.59 and 115.47 mW on the bench's workload, the idle stream and back to back
(``runs/power_table_1_4.rst``). Static drop 0.03%, 0.266% and 0.268% at the strap ends. Cells 43,412 synthesized
(43,680 with buffers and ties), 9,964 registers, 236,089 decap cells (9.31 nF). Bench 105 cycles a symbol, latency
21 at every spacing and pacing; lines and branches 100%, mutants 28 of 30 and 19 of 20.

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Run M2 (release 1.3)
     - Run O (release 1.4)
   * - Setup at ss, tt, ff (ns)
     - +0.304, +2.515, +3.451
     - -1.399 (listed miss), +1.294, +2.047
   * - Hold at ss, tt, ff (ns)
     - +0.062, +0.204, +0.095
     - +0.469, +0.210, +0.104
   * - Pulse width slack at ss, tt, ff in func (sign-off, ns)
     - +0.555, +2.867, +3.876
     - -2.599 (listed miss), +1.100, +2.665
   * - Worst read data slew at ss, tt, ff (ns)
     - 1.316, 0.779, under 0.75
     - 1.726, 1.647, 1.242
   * - Clock pin slew at tt (ps)
     - 130.68
     - 131.48
   * - Shift setup; port skew at ss (ns)
     - +14.05; 0.319
     - +12.35; 0.283
   * - Power; macros (mW)
     - 79.31; 52.81
     - 80.27; 52.81
   * - Cell area (um2)
     - 650,110
     - 652,812


Run Q: the release bars
-----------------------

Run Q is ``signoff run signoff/lugworm.toml -D build=build/full --release -j 8`` from a clean checkout of
``3c25678`` (run O's record committed) on run O's build. It took about 40 minutes. ``rebuilt`` (10 of 10) and ``record``
(20 of 20, run O's figures) passed, and 30 checks in all. The release bars allow no open item, so the eight pending
items fail it, and nothing else::

    PASS  rebuilt      10 of 10 items passed, 2 s
    FAIL  electrical   13 of 19 items passed, 236 s
    FAIL  slack        43 of 45 items passed, 242 s
    PASS  drc          3 of 3 items passed, 2215 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lugworm (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, levels

The two slack items are decision (c)'s listed miss, and the six electrical items are the read data slew at every
corner in both modes, which no constraint can hold apart (run record Slew limit of the SRAM read data nets).

Release 1.3 from its commit
---------------------------

Run W5 is ``make BUILD=build/full gds NUM_CORES=14`` from a clean checkout of ``1fa3e7e`` (release 1.3's last
commit) into an empty build folder. Its ``6_final.gds``, ``6_final.def`` and ``6_final.v`` equal run M2's byte for
byte, so release 1.3 stays buildable from its commit at the thread count of its run. Its sign-off was not run again.

What failed or went unchecked
-----------------------------

- Setup and pulse width at ss in ``func`` fail and stay pending as decision (c)'s listed miss, and the slew items at
  every corner in both modes stay pending on the macros' own read data edge.
- The non-macro figures at each corner (``not from a macro`` above) come from OpenSTA on sign-off's parasitics with
  a false path from the macros' clock pins added in a scratch session; sign-off itself reports only the worst path.
- The own pulse check takes no reconvergence credit, so each phase it reads is up to that credit short.
