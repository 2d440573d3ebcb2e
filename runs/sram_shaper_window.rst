Window of the rise-delaying SRAM clock shaper
=============================================

Release 1.5 makes a third attempt at 80 MHz at ss_100C_1v60: a shaper that delays the SRAM clock's rising edge by Y
and keeps its falling edge, so that each macro pin gets a high phase of about 6.25 ns less Y and a low phase of
about 6.25 ns plus Y. This record gives the window of Y at every macro clock pin, per phase, in the timing model
that sign-off uses for a declared shaped clock, on a scratch layout with the shapers placed. No RTL was changed.

Trial
-----

``make shaper-window`` (``scripts/shaper_trial.mk``) ran on the routed layout of run O (release 1.4, from a clean
checkout of a58d4c5) with ``TRIAL_DEF`` and ``TRIAL_SRAM`` pointing at that build. It took 3 min 41 s.

- The router put a shaper in front of each of the 20 port clock gates: ``dlygate4sd3_1``, ``dlygate4sd3_1`` and
  ``dlygate4sd1_1`` in a chain from the gate's clock net, and ``and2_1`` with the clock on ``A`` and the chain's
  end on ``B``, whose output drives the gate. Fill and decap were removed (261,118 cells) to make room, the 80 new
  cells were legalised with all others held (largest move 5.6 um), and the changed nets were routed with no
  violation left.
- OpenROAD extracted each corner with the kit's rules (max at ss, nominal at tt, min at ff) and timed it in a
  session of its own with the functional constraints.
- In each session the shaper's figures were first timed with ``clk`` propagating through it: the rise at the
  gate's output through the chain with ``A`` held high, and the fall through ``A`` with ``B`` held high, each early
  and late with the constraints' 5% derates. Each shaper's output then got a clock of its own (12.5 ns, 50%),
  with these figures as early and late source latency for the rise and for the fall, propagated from there to the
  macro pin.
- The timer's pulse width checks gave each pin's high and low phase with its reconvergence credit.
  ``scripts/shaper_trial/window.py`` turned them into the window of Y per pin and phase.

The tables are in ``runs/shaper_window/``: ``window_CORNER.csv`` holds every input figure per pin (arrivals at
the shaper's inputs and output, the declared figures, the arrivals at the pin, both phases with and without the
credit, the measured minimums), and ``window.csv`` the window per pin, corner and margin. Both are generated, as
their first lines say.

The model
---------

With a declared clock the timer takes the high phase from the late rise to the early fall, the low phase from the
late fall to the early next rise, and credits the smaller of the declared rise and fall spreads, plus the spread
of the path after the shaper, as reconvergence pessimism (0.36 to 0.48 ns at ss). The fall's spread is the smaller
one, so the high phase reads the late rise against the late fall and the low phase the early rise against the
early fall: a nominal Y takes 1.05 Y off the high phase and adds 0.95 Y to the low phase. Moving every declared rise
by +0.3 and -0.3 ns of nominal delay moved the phases by exactly that, within 0.1 ps, so for a margin m each pin's
window is

- from Y(trial) + (L (1 + m) - low(trial)) / 0.95
- to Y(trial) + (high(trial) - H (1 + m)) / 1.05

with H and L the committed table's minimum high and low phases at the corner (ss 3.0469 and 8.4062 ns, tt 2.0156 and
4.8906 ns, ff 1.4500 and 3.3938 ns) and Y(trial) the trial's nominal shaper delay at that pin.

``make shaper-window-signoff`` ran sign-off's ``slack`` check (``signoff run --only slack``) on the trial layout
with the declared clocks added to the functional constraints. Its pulse width at ss, -0.2965 ns at
``u_data_buffer.u_sram_d3.u_macro/clk0``, is the trial table's figure at that pin to the digit (low phase 8.1097 ns
against 8.4062 ns), so the window is computed in sign-off's model.

Window at ss
------------

.. list-table:: Window of the nominal shaper delay Y at each macro pin at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Pin
     - Y in the trial
     - High, low in the trial
     - Window at 5%
     - Window at 10%
   * - ``d0/clk0``, ``d0/clk1``
     - 2.71, 2.74
     - 3.75, 8.51; 3.72, 8.54
     - 3.042 to 3.236; 3.048 to 3.243
     - empty (-0.39)
   * - ``d2/clk0``, ``d2/clk1``
     - 2.66, 2.70
     - 3.78, 8.49; 3.76, 8.51
     - 3.018 to 3.213; 3.034 to 3.229
     - empty (-0.39)
   * - ``c/clk0``, ``c/clk1``
     - 2.67, 2.70
     - 3.73, 8.53; 3.71, 8.55
     - 2.979 to 3.174; 2.997 to 3.191
     - empty (-0.39)
   * - ``e/clk0``, ``e/clk1``
     - 2.74, 2.77
     - 3.70, 8.56; 3.67, 8.59
     - 3.021 to 3.216; 3.024 to 3.217
     - empty (-0.39)
   * - ``d4``, ``d6``
     - 2.69 to 2.79
     - 3.96 to 4.03, 8.26 to 8.32
     - 3.29 to 3.51
     - empty (-0.39)
   * - ``d1``, ``d3``, ``d5``, ``d7``
     - 2.66 to 2.77
     - 4.10 to 4.20, 8.11 to 8.19
     - 3.40 to 3.66
     - empty (-0.39)

The exact figures of every pin are in ``runs/shaper_window/window.csv``. At 5% each pin's window is 0.193 to
0.195 ns wide, and each closes at m = 6.66%. At 10% every window is empty by 0.39 ns.

The pins' windows do not meet: over all 20 pins the window at 5% would run from 3.465 to 3.174 ns. The cause is
the duty distortion of the tree above the shapers (R47). At the shapers' inputs the clock's fall reaches the data
banks D1, D3, D5 and D7 up to 0.45 ns later than its rise (``d3/clk0``: the rise 3.50 to 3.87 ns after the
rising edge, the fall 3.93 to 4.34 ns after the falling edge), which lengthens their high phase and shortens their low phase, so they need about
0.4 ns more Y than D0, D2, C and E, whose fall arrives within 0.04 ns of the rise. Each port therefore needs a
delay of its own, sized on the layout it is built into. Within the groups above the ports' windows overlap: D0, D2,
C and E share 3.048 to 3.174 ns, D4 and D6 3.319 to 3.480 ns, and D1, D3, D5 and D7 3.465 to 3.590 ns.

Windows at tt and ff
--------------------

.. list-table:: Windows at the other corners (ns, over the 20 pins)
   :header-rows: 1

   * - Corner
     - Y in the trial
     - Window at 5%
     - Window at 10%
   * - tt_025C_1v80
     - 1.359 to 1.419
     - -0.774 to 4.077
     - -0.516 to 3.981
   * - ff_n40C_1v95
     - 0.930 to 0.958
     - -2.554 to 4.602
     - -2.375 to 4.532

The chain's delay at tt and ff is 0.51 and 0.35 times its delay at ss in the trial, so a chain sized to 3.0 to
3.7 ns at ss gives about 1.5 to 1.9 ns at tt and 1.05 to 1.3 ns at ff, well inside both windows. At tt and ff the
shaper only lengthens the low phase where the macro needs less of it, as the plan expects.

What the trial shows besides the window
---------------------------------------

- The router's own timer takes two inputs of one gate that carry one signal as switching together, and so made
  the gate's early fall 0.12 ns faster at ss than its single-input arc. The chain's end moves a whole shaper delay
  after the clock, so that figure does not apply to the shaper; with it, the declared early fall was 0.12 ns
  early and the low phase 0.12 ns long at every pin. The trial therefore times in OpenROAD, whose figures equal
  sign-off's (above).
- Sign-off's ``slack`` check on the trial also failed setup at ss (-1.783 ns, read data of D1, as release 1.4's
  lags were kept) and hold at every corner in both modes: -2.104 ns at ss, -1.149 ns at tt and -0.839 ns at ff in
  functional mode, at the enables of the port clock gates (``u_sram_d4.u_clock0_gate`` and alike). The gates sit
  behind the shapers, so their enables must hold until the delayed rise, like the macro inputs (R49). A hold plan
  for a shaper must cover the gates' enables as well.
- Shift mode was not timed with declared clocks. At 25 MHz its phases are about 20 ns plus and less Y, far above
  every minimum.

What stays open
---------------

- The window rests on the macro's minimum phases each measured with the other phase long, and on the 5% of the
  cells' on-chip variation alone. The joint search of both phases (R50) and the bounds on what the extracted
  netlist leaves out decide whether the margin fits within 6.66% (run records Joint phase search at ss and Margin
  of the extracted SRAM netlist).
- The delay cells give Y in steps; a chain that lands inside a 0.19 ns window at ss on one layout must be sized
  again on each later layout, since the tree's distortion moves the window.
