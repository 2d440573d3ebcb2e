Release 1.6
===========

Release 1.6 takes the SRAM views from the drawn netlist (run record SRAM read on the drawn netlist) and closes the
layout again on them. This record covers two layout trials on provisional views, which settled what the flow can do
with the macro as drawn, and the sign-off runs.

Which stage the views change
----------------------------

Synthesis reads the SRAM views, and on the new views it wrote a different netlist from release 1.5's (43,806 cells
against 43,690 in synthesis's own count, trial T2 against run R1), so the whole layout is new from
synthesis on. The floorplan, the macros' places, the pins and the power grid come from committed scripts and data
that the views do not enter; the abstract's outline and pins equal release 1.2's (run R3), and the rest was not
compared.

Trial T2
--------

Trial T2 is ``make gds`` at ``e6d2867`` in a scratch clone, on a provisional table: every read row of ss from three
of its six clock slews (the first ss reads' waveforms, with the valid time from the first measured read), of tt from
two and of ff from one, each standing for the slews nearest it, and pulse widths of 10.1 and 4.99 ns at ss and
placeholders at tt and ff. It is not a release and its views were not kept. The flow closed it: the ECO found setup
+0.778 ns at slow on every path that does not start at a macro and hold +0.116 ns at fast, and left the macros' read
setup at -3.364 ns at slow as the listed miss. Sign-off's ``slack`` and ``electrical`` groups on it (``signoff run
--only timing``) read setup -3.34 ns at ss, -1.99 ns at tt (32 endpoints, E's port 0) and -0.36 ns at ff (384
endpoints), every one a read data path, hold met at every corner, and the pulse width short at ss and tt. The own
pulse check failed at ``func/tt_025C_1v80`` (low phase 6.01 ns against 7.15 ns), which the ECO and the check then did
not list; release 1.6 lists it.

Trial T3
--------

The capture registers of the read data are clocked as late as the read data's valid time allows, through a delay
chosen for each group from the flow's list (``SRAM_CAPTURE_DELAYS``). On the drawn netlist the valid time at ss is
about 10 ns, so the window would allow the capture registers far later than the list reaches: in trial T2 the step
took the list's longest delay, five ``clkdlybuf4s50_2``, 3.1 to 3.8 ns after the pins at ss, with 5.7 ns of room left.
Trial T3 is trial T2 with the list extended to fifteen of them. The step took the longest again, 8.3 to 9.3 ns after
the pins at ss, and the read setup at slow came out met (+0.357 ns), but the capture registers' own paths missed by
5.33 ns at slow (TNS -2,394 ns), and hold on E's port 0 read data missed by 1.48 ns at ss in the step's one-corner
session; the ECO stopped. The capture registers' paths therefore have about as little room as trial T2's +0.778 ns,
and every nanosecond that the capture clock moves later costs them as much as it gives the read. The list stays as
it was, and the read setup stays a listed miss at every corner.

Run R3
------

Run R3 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``dc85148`` into an empty build folder,
at the default thread count (14 for synthesis and the layout), in a folder with no copy of the lock beside it, so
sign-off's ``lock`` check had nothing to compare. It took 59 minutes (3,538 s), with run R4 on the machine for its
last half hour. Its ``--record`` wrote release 1.6's figures to ``runs/signoff.csv`` (commit ``c5cbe5d``).

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    OPEN  electrical   13 of 19 items passed, 267 s
    PASS  bench        16 of 16 items passed, 270 s
    OPEN  slack        40 of 45 items passed, 272 s
            fail setup/func/ss_100C_1v60: -3.6796 ns (at least 0), u_interpolator.u_sram_e.u_macro/dout0[19] to ...
            fail pulse_width/func/ss_100C_1v60: -4.1514 ns (at least 0), u_data_buffer.u_sram_d2.u_macro/clk0; ...
            fail setup/func/tt_025C_1v80: -2.1534 ns (at least 0), u_interpolator.u_sram_e.u_macro/dout0[15] to ...
            fail pulse_width/func/tt_025C_1v80: -0.56676 ns (at least 0), u_data_buffer.u_sram_d2.u_macro/clk0; ...
            fail setup/func/ff_n40C_1v95: -0.46998 ns (at least 0), u_interpolator.u_sram_e.u_macro/dout0[15] to ...
    PASS  mutants      2 of 2 items passed, 847 s
    PASS  lvs          10 of 10 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1930 s
    figures: ... synth_cells=43701 ... power_mw=79.644 period_ns=12.5 setup_slack_ns=-3.6796 hold_slack_ns=0.10694 ...
    SIGNOFF OPEN lugworm (not signed off): 28 passed; open: slack, electrical; not applicable: lock, frozen, levels, record

Both open groups fail only on the eleven pending items: setup in ``func`` at ss, tt and ff and the pulse width at ss
and tt (the memory release's misses), and the read data slew at every corner in both modes (3.226, 2.87 and 2.355 ns
worst). At tt 53 read paths miss, E's port 0 (32) and D5's port 1 (21); at ss and ff all 384. Every path that starts
elsewhere meets setup (+1.206 ns at ss, the worst, in sign-off's endpoint table) and hold (+0.468, +0.212 and +0.107
ns at ss, tt and ff). The read data stay valid long past the next selected rising edge, so hold on them has 5.66, 4.64
and 3.81 ns to spare, and the macro inputs' hold +0.971, +0.416 and +0.185 ns.

The own checks of ``make signoff`` passed. ``check-sram-pulse`` reported ``func/ss_100C_1v60`` (low phase 5.51 ns
against 11.06 ns) and ``func/tt_025C_1v80`` (5.82 against 7.27 ns) as listed misses and passed ``func/ff_n40C_1v95``
(5.94 against 5.52 ns) and shift at every corner. The SRAM inputs' slew is at most 0.081 ns at slow, and the capture
registers' lags on the final layout lie within 0.35 ns of the SRAM clock step's. The slew test's planted limit
failed as it must. The static drop at the strap ends is 0.266% on VDD and 0.268% on VSS, the layout holds 235,908
decap cells (9.31 nF), and the abstract equals release 1.2's (outline 2,900.3 by 1,942.08 um, 199 pins with 338
shapes).

Run R3's synthesized netlist and its final DEF, GDS and netlist have the same SHA-1 as those of the build from which
the committed views and pictures were written (``13ab75f9bdef``, ``2aa3cf036351``, ``377867907844`` and
``199b973ab703``), and ``rebuilt`` found the committed views equal to its own.

Run R4
------

Run R4 is ``signoff run signoff/lugworm.toml -D build=build/full --release -j 6`` from a clean checkout of ``c5cbe5d``
(run R3's record committed) on run R3's build, with its own output folder, in a folder beside the lock. It took 37
minutes (2,241 s) while run R3's own checks ran.

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    FAIL  electrical   13 of 19 items passed
    FAIL  slack        40 of 45 items passed
    PASS  drc          3 of 3 items passed, 2049 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lugworm (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, levels

The release bars allow no open item, so the eleven pending items fail it, with run R3's figures: setup in ``func`` at
ss, tt and ff, the pulse width at ss and tt, and the read data slew at every corner in both modes. Every other check
passed, ``lock``, ``rebuilt`` and ``record`` among them.
