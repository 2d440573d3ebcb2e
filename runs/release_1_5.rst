Release 1.5
===========

Release 1.5 leaves the design's logic and layout as release 1.4 built them and adds an assertion to the SRAM
wrapper, a trial of the rise-delaying SRAM clock shaper and the joint phase search at ss. Its decision and figures are
in the run records One row on both ports of the SRAM macros, Window of the rise-delaying SRAM clock shaper, SRAM
joint phase search at ss and SRAM read at ss: the third course of release 1.5. This record covers the sign-off runs.

Run R1
------

Run R1 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``0214025`` into an empty build folder, at
the default thread count (14 for synthesis and the layout). It took 56 minutes with other work on the machine. Its
``--record`` left ``runs/signoff.csv`` unchanged, since every figure equals run O's.

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  bench        16 of 16 items passed, 321 s
    OPEN  electrical   13 of 19 items passed, 422 s
    OPEN  slack        43 of 45 items passed, 427 s
            fail setup/func/ss_100C_1v60: -1.3991 ns (at least 0), u_data_buffer.u_sram_d1.u_macro/dout1[15] to ...
            fail pulse_width/func/ss_100C_1v60: -2.5994 ns (at least 0), u_data_buffer.u_sram_d3.u_macro/clk0; ...
    PASS  mutants      2 of 2 items passed, 1150 s
    PASS  lvs          10 of 10 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 2057 s
    figures: ... synth_cells=43680 ... power_mw=80.267 period_ns=12.5 setup_slack_ns=-1.3991 hold_slack_ns=0.10431 ...
    SIGNOFF OPEN lugworm (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, levels, record

Both open groups fail only on the eight pending items, with release 1.4's figures: setup and pulse width at ss in
``func`` (the listed miss), and the read data slew at every corner in both modes (1.726, 1.647 and 1.242 ns worst).
Its pending reasons are still release 1.4's, since the rows were reworded after ``0214025``. The own checks of
``make signoff`` all passed, with ``check-sram-pulse`` reporting ``func/ss_100C_1v60`` as the listed miss; the slew
test's planted limit failed as it must. Strap ends, decap and the abstract comparison with release 1.2 passed.

Run R1's synthesized netlist and its final DEF, GDS, netlist and parasitics have the same SHA-1 as run O's
(``8e059e8f46ec``, ``c1409933e49c``, ``39bfcfe4e56a``, ``5561b63307bb`` and ``e7b7d79a2556``).

Run R2
------

Run R2 is ``signoff run signoff/lugworm.toml -D build=build/full --release -j 8`` from a clean checkout of
``b387bdf`` (the pending rows reworded) on run R1's build, with its own output folder. It took 30 minutes.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    FAIL  electrical   13 of 19 items passed, 200 s
    FAIL  slack        43 of 45 items passed, 201 s
            fail setup/func/ss_100C_1v60: -1.3991 ns (at least 0), ... [open: 80 MHz at ss is a listed miss of the
            memory release, final after three courses (run record SRAM read at ss: the third course ...
            fail pulse_width/func/ss_100C_1v60: -2.5994 ns (at least 0), u_data_buffer.u_sram_d3.u_macro/clk0; ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lugworm (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, levels

The release bars allow no open item, so the eight pending items fail it, as in release 1.4's run Q: setup and pulse
width at ss in ``func`` and the read data slew at every corner in both modes. Every other check passed, ``rebuilt``
and ``record`` among them.
