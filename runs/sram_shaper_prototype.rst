Shaped SRAM clock prototype
===========================

The prototype's files (``rtl/lugworm_sram_clock_shaper.sv``, ``constraints/sram_shaper.tcl``,
``scripts/checks/sram_shaper.tcl`` and ``tests/sram_shaper/run.sh``) are kept on the branch ``shaper-prototype`` of
this repository and not on the main line, since release 1.4 does not shape the clocks (run record SRAM read at ss:
the course of release 1.4).

If the macro's read at ss does not fit the 6.25 ns low phase, release 1.4 shapes each SRAM clock: a pulse shaper in
each port's branch, ahead of the port's clock gate, ends the high phase a fixed delay D after the rising edge, so
that the macro's low phase becomes 12.5 ns less D. This record sizes the shaper from the kit's Liberty, gives its
RTL, its constraints and an own check, and times them on a scratch copy of release 1.3's routed layout (run M2)
with a shaper in front of all twenty port gates. Nothing here is wired into the build yet. Every SRAM figure below
rests on release 1.3's table, whose ss rows are scaled, so the pass or fail of each phase is an estimate until the
extracted characterization gives the measured minimums.

Cells and sizing
----------------

The shaper's output is the clock AND NOT the clock delayed: ``and2b_1`` takes the clock on ``B`` and the end of a
chain of ``dlygate4sd3_1`` on ``A_N``. The rising edge passes through the gate alone, and the falling edge follows
the rising edge through the chain and the inverted input. Delays were read with OpenSTA from the kit's Liberty at
an input slew of 0.20, 0.12 and 0.08 ns at ss, tt and ff, with 1 fF of wire on each net inside the shaper and the
shaper driving a clock gate whose output carries the macro pin and 1 fF of wire.

.. list-table:: One delay cell inside a chain (ns, rise / fall)
   :header-rows: 1

   * - Cell
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``dlygate4sd3_1``
     - 1.027 / 1.113
     - 0.525 / 0.538
     - 0.365 / 0.355
   * - ``dlygate4sd2_1``
     - 0.384 / 0.490
     - 0.193 / 0.229
     - 0.127 / 0.147
   * - ``dlygate4sd1_1``
     - 0.348 / 0.450
     - 0.176 / 0.211
     - 0.116 / 0.134
   * - ``dlymetal6s6s_1``
     - 0.425 / 0.735
     - 0.230 / 0.337
     - 0.152 / 0.212
   * - ``clkdlybuf4s50_1``
     - 0.783 / 0.695
     - 0.462 / 0.409
     - 0.308 / 0.269

.. list-table:: Shaper delay D at the gate's output, ``and2b_1`` after N stages of ``dlygate4sd3_1`` (ns)
   :header-rows: 1

   * - N
     - ss
     - tt
     - ff
   * - 1
     - 1.171
     - 0.588
     - 0.401
   * - 2
     - 2.219
     - 1.125
     - 0.774
   * - 3
     - 3.267
     - 1.662
     - 1.147
   * - 4
     - 4.315
     - 2.200
     - 1.520
   * - 5
     - 5.362
     - 2.737
     - 1.893
   * - 6
     - 6.410
     - 3.274
     - 2.266
   * - 8
     - 8.506
     - 4.349
     - 3.011

.. list-table:: Delay that the gate adds to the rising edge (ns)
   :header-rows: 1

   * - Gate
     - ss
     - tt
     - ff
   * - ``and2b_1``
     - 0.295
     - 0.146
     - 0.090
   * - ``and2b_2``
     - 0.327
     - 0.159
     - 0.097
   * - ``nor2b_1``
     - 0.313
     - 0.167
     - 0.106
   * - ``nor2b_2``
     - 0.304
     - 0.161
     - 0.100

``and2b_1`` adds the least to the rising edge and drives the gate beside it easily, so it is taken. The chain's
delay is about 2.8 times larger at ss than at ff, while the macro's minimum high phase grows 2.5 times, so the
corners pull D apart. Each pin's high phase, early edge against late, must reach the macro's minimum with 10% added
(3.35, 1.98 and 1.32 ns at ss, tt and ff on release 1.3's table), and its low phase likewise (6.32, 3.74 and
2.61 ns). With three stages tt and ff fall short (about 1.5 and 1.06 ns early), and with five the ss read path loses another 1.05 ns
against the 1.64 ns of setup that four leave it on the scratch layout. Four stages are therefore the one count
that fits, and tt, not ff, sets the least delay: its pins read 2.013 ns early against 1.98 ns, 33 ps to spare,
while ff has 77 ps. A finer step, such as one ``dlygate4sd1_1`` after the four, would add about 0.35, 0.18 and
0.12 ns and leave more room at tt and ff, at 0.37 ns less low phase at ss.

The module
----------

``rtl/lugworm_sram_clock_shaper.sv`` instantiates the cells as ``lugworm_clock_gate`` does, with ``STAGES`` (4)
delay cells in a generate loop named ``chain``. Synthesis keeps the instantiated cells and their names
(``chain[0].u_delay`` to ``chain[3].u_delay``, ``u_shape``), and drops the simulation delay described below.

Every simulation of the project sees the kit's cells without delay. Sign-off's bench and netlist runs take each
cell's function from its Liberty, and the unit benches and the four-state simulator read the kit's Verilog with an
empty unit delay. The gate would then see the clock against itself and give no pulse at all. The module therefore
delays the chain's end by 0.54 ns a stage, its typical figure, in a continuous assignment. Both simulators keep
that delay, and synthesis ignores it.

.. list-table:: Simulations of the shaper (scratch benches, kit cell models without delay)
   :header-rows: 1

   * - Bench
     - With the simulation delay
     - Without it
   * - Pulse width at the shaper's output, Verilator
     - 2.160 ns every cycle, passes
     - no pulse, fails
   * - The same, four-state simulator
     - 2.160 ns every cycle, passes
     - not run
   * - ``tests/unit/sram_tb.sv`` on a copy of ``lugworm_sram`` with a shaper in front of each gate, Verilator
     - passes
     - fails (read data 0 on both ports)

With ``lugworm_sram`` instantiating a shaper in front of each gate, in a scratch copy of the RTL, sign-off's
``design`` check accepted the delay and its ``bench`` check passed all twelve runs of the locked testbench (105
cycles a symbol, latency 21). A netlist has no such delay, so its simulations need sign-off's delay setting for the
chain's instances, ``delay_ps = { "*_shaper.*delay*" = 540 }`` under ``[sim]``. With it, ``gatesim`` passed all
runs from all four starts on the synthesized netlist of that copy and on the scratch layout below, the 80 chain
cells of each netlist taking the delay and nothing else.

Synthesis keeps the instantiated delay cells although its own list of cells not to use names them, and warns that
the delay holds a clock back in simulation alone, which is what it is for. Yosys's own SystemVerilog reader
refuses the delay unless it is told to ignore timing.

Constraints
-----------

``constraints/sram_shaper.tcl`` finds each shaper from its macro pin, through the port's clock gate, and puts a
generated clock on the shaper's output, named after the wrapper and port (``sram_e_clk0``). Its edges are 1, 3 and 5
of ``clk``, shifted back by a period (less 1 ps for the fall), so that both the rise and the fall follow the rising
edge of ``clk``. The timer then takes the rise's latency through the direct input and the fall's through the chain
and the inverted input, from the real paths at the loaded corner and with the constraints' 5% derates on every cell
of the chain. The edges that the gate's arcs could carry but the gate never makes (a fall when ``clk`` falls, a rise
when the delayed clock falls) match no edge of the generated clock and are never timed, and ``clk`` itself stops at
the generated clock's pin. The fall sits 1 ps after the rise, because with both at the same ideal time the pulse
width checks find no low phase (OpenSTA reported -4.4 ns of low phase on a test netlist).

A fall declared from a committed figure as early and late source latency, as first planned, does not serve: a
declared source latency replaces the whole latency of that edge, the tree above the shaper included, which no
committed figure can hold from one layout to the next. The propagated form needs no figure in the constraints, and
the figures of the sizing go to the own check instead.

Sign-off's timing groups ran on the scratch layout with these constraints sourced after the ``create_clock``
lines of both modes, from a scratch configuration with one more clock entry (``sram_*``, 12.5 ns and the
specification's uncertainties). ``sdc``, ``exceptions``, ``constrained``, ``clocks``, ``corners`` and ``slack``
passed. ``electrical`` failed only on the read data slew at ss and tt, release 1.3's pending items. Without the
clock entry, ``sdc`` failed on ``uncertainty/func`` for all twenty shaped clocks (no ``[[timing.clock]]`` gives
their uncertainty), so the sign-off configuration needs one.

With several corners in one session, the generated clocks' latency takes its early edges from the fastest corner
and its late ones from the slowest (review R43). Measured with ss and ff loaded together:

.. list-table:: ``u_sram_e`` ``clk0`` arrival, two-corner session against one corner a session (ns, early:late)
   :header-rows: 1

   * - Form
     - Scene
     - Rise
     - Fall
     - Worst setup / hold
   * - generated clocks
     - slow
     - 1.636:4.293 (one corner 3.884:4.293)
     - 3.047:8.749 (7.915:8.749)
     - +1.095 / -2.143
   * - generated clocks
     - fast
     - 1.427:4.062 (1.427:1.577)
     - 2.848:8.529 (2.848:3.148)
     - +2.179 / -2.993
   * - the gate's delayed input disabled
     - slow
     - 3.884:4.293
     - 10.118:10.525
     - -0.107 / +0.281
   * - the gate's delayed input disabled
     - fast
     - 1.427:1.577
     - 7.680:7.830
     - +3.355 / +0.078

Hold repair in such a session would pad every SRAM input for 2 to 3 ns of false misses. The constraints therefore
count the loaded kit libraries, and where there are several, or the tree is not yet built (an ideal shaped clock
would fall 1 ps after it rose), they declare no shaped clock and disable the shaper gate's arc from ``A_N`` instead.
The pins then rise exactly as in one corner a session, so hold at the macros holds its true figure, and the read
paths start from the falling edge of ``clk`` as before the shaper, which at ss reads 0.107 ns short where the shaped
clock has 1.095 ns to spare.

Figures on the scratch layout
-----------------------------

The shapers were placed beside their gates and routed incrementally with no violation, and the layout was
extracted with the kit's rules as sign-off extracts it (max at ss, nominal at tt, min at ff). Fill was left out.

.. list-table:: Shaped clocks at the 20 macro pins, functional mode (ns, least to most over the pins)
   :header-rows: 1

   * - Corner
     - Shaper delay
     - Constraints' delay
     - High phase
     - High phase, early
     - High phase, late
     - Low phase, early
   * - ss_100C_1v60
     - 4.242 to 4.310
     - 4.243 to 4.311
     - 4.232 to 4.299
     - 3.960 to 4.015
     - 4.503 to 4.584
     - 7.916 to 7.997
   * - tt_025C_1v80
     - 2.157 to 2.192
     - 2.158 to 2.193
     - 2.154 to 2.189
     - 2.013 to 2.043
     - 2.291 to 2.334
     - 10.166 to 10.209
   * - ff_n40C_1v95
     - 1.493 to 1.512
     - 1.494 to 1.513
     - 1.494 to 1.512
     - 1.397 to 1.414
     - 1.588 to 1.610
     - 10.890 to 10.912

The constraints' delay is the shaper's own to within the 1 ps of the waveform at every pin, and the clock gate
changes the high phase by 11 ps at most. Shift mode gives the same high phases and 35.4 ns of low phase. OpenSTA's own pulse width check credits the whole rise path as common to
both edges, about 0.06 ns more than the tree above the branch buffer that both edges share (4.021 against
3.960 ns early at ``u_sram_d0`` ``clk0`` at ss), so the own check's figure is the one to judge.

.. list-table:: Sign-off's timing, release 1.3 (run M2) against the same layout with shapers (ns)
   :header-rows: 1

   * - Figure
     - Run M2
     - Shaped
   * - Worst setup, ss / tt / ff
     - +0.304 / +2.515 / +3.451
     - +1.095 / +3.819 / +4.582
   * - Read path setup at ss (``capture_prev[14]``)
     - +0.304
     - +1.638
   * - Worst hold, ss / tt / ff
     - +0.062 / +0.204 / +0.095
     - +0.281 / +0.206 / +0.078
   * - Valid-time hold at ss (``capture_next[3]``)
     - +0.062
     - +0.281
   * - Macro input hold at ff (``u_sram_e`` ``addr1[3]``)
     - +0.174
     - +0.078
   * - Pulse width at the macro pins, ss / tt / ff
     - +0.555 / +2.867 / +3.876
     - +0.977 / +0.246 / +0.219

The gate delays each pin's rise by 0.22 to 0.24 ns at ss and 0.07 ns at ff (``u_sram_e`` ``clk0``), which takes
0.097 ns from the macro input hold at ff, as review R46 expected, and makes it the block's worst hold. Every
capture lag of release 1.3 was kept here, so these figures show the shaper's effect on an unchanged tree, not a
layout closed with it.

The own check
-------------

``scripts/checks/sram_shaper.tcl`` reads a layout with one corner's libraries and one mode's constraints, takes the
corner from the kit library loaded and fails where two are loaded. At every macro clock pin it checks that the
pin's one clock is declared on its own shaper's output, and compares:

- the shaper's delay from its own arcs (the master clock's arrival at both inputs and the gate's two arcs) with the
  figure of the sizing for that corner, within 5%;
- the delay that the constraints time at the shaper's output with that delay, within 20 ps;
- the high phase at the pin with that delay, within 50 ps;
- the high and low phase at the pin, early edge against late with only the tree above the branch buffer taken as
  common, with the macro's minimums plus 10%.

It passed at ss, tt and ff in functional mode and at ss in shift on the scratch layout.
``tests/sram_shaper/run.sh`` runs it at ss as committed, where it must pass, and with the ss figure of the sizing
planted at 3.80 ns in place of 4.32, where it must fail on that figure at every pin and on nothing else. On the
scratch layout it took a minute and printed::

    PASS sram shaper: 20 macro clock pins at ss_100C_1v60 in func
    FAIL sram shaper: 20 faults at ss_100C_1v60 in func
    PASS sram shaper test: passes as committed, and fails on the planted figure at all 20 pins

The planted run's faults read ``u_data_buffer.u_sram_d0.u_macro/clk0: shaper delay 4.242 ns, committed 3.800 ns at
ss_100C_1v60`` and alike. Given the committed constraints, which declare no shaped clock, the test failed on its
first run, with ``has clock clk, which is not declared on its shaper's output`` at every pin.

What stays open
---------------

- The window rests on release 1.3's scaled ss rows. The extracted characterization's minimum high and low phases
  decide whether four stages still fit, and the check's figures follow them.
- Of sign-off, the timing groups, ``design``, ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``crossings``
  and ``rtl`` were run on the scratch copy and layout, and all passed but ``electrical`` on release 1.3's read
  data slew. Mutants read the RTL without its delays: with
  no entry for the shaper, the check stopped at once because the workload run failed on the unmutated RTL, and with
  the module kept as written (``[[mutants.keep]]``) it passed, with release 1.3's survivors 14 and 90 (its third,
  21, was set aside by rule and redrawn this time). ``rtl`` proved all 570 macro inputs equal, but it sees the
  shaper without delays, where ``clk AND NOT clk`` is constant, so it cannot tell one stage count from another. The
  own check holds the shaper's delay instead. ``equiv`` was not run.
- Synthesis reads its copy of the functional constraints from a folder where the shaper's file cannot be found,
  and skips that line with a warning. It then times the macros as before the shaper, which is the safe side.
- The scratch layout kept release 1.3's capture lags. The SRAM clock step has to run again with the shapers in
  place, since every pin now rises 0.22 to 0.24 ns later at ss and 0.07 ns later at ff. In a session of two
  corners the constraints keep each pin's rise exactly as one corner a session gives it, which is all that the
  step's lead and valid-time windows read, but the shaped fall is timed only one corner a session.
