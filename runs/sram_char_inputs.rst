SRAM input setup and hold
=========================

This record covers the SPICE characterization of setup and hold at every input of
``sky130_sram_1kbyte_1rw1r_32x256_8`` (``addr0``, ``addr1``, ``din0``, ``wmask0``, ``csb0``, ``csb1`` and ``web0``)
at the rising edge of its clock, at the three sign-off corners. The benches and their method are described in
``char/inputs/README.rst``. The rows are in ``char/results/inputs_ss.csv``, ``inputs_tt.csv`` and ``inputs_ff.csv``,
560 at each corner, for the measured SRAM table. Every figure rests on the kit's unextracted netlist and is an
estimate in the sense of the statement of work.

Runs
----

Each corner ran as its own bench, which keeps one ngspice process at a time, with the kit's combined model library
at its corner section. tt and ss ran side by side, then ff. The register deck's transients cover eight clock edges
(20 ns).

.. code-block:: sh

   python3 char/inputs/setup_hold.py --corner tt --build build/inputs_tt \
       --output char/results/inputs_tt.csv --run inputs-tt

``char/inputs/run.py`` runs the same command for all three corners. A second pass through it, two corners at a time,
wrote all three files again byte for byte (1,365 s at tt, 1,435 s at ss and 1,235 s at ff).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Corner
     - Netlist
     - Grid
     - Transients
     - Run time
   * - inputs-ss
     - ss, 1.60 V, 100 C
     - periphery
     - 5 clock slews x 4 input slews
     - 225
     - 1,293 s
   * - inputs-tt
     - tt, 1.80 V, 25 C
     - periphery
     - 5 x 4
     - 225
     - 1,205 s
   * - inputs-ff
     - ff, 1.95 V, -40 C
     - periphery
     - 5 x 4
     - 225
     - 1,170 s

The clock slews are 0.02, 0.05, 0.1, 0.2 and 0.3 ns and the input slews 0.02, 0.05, 0.1 and 0.2 ns, both 10% to 90%.
The figures change smoothly over the grid, by at most 36 ps (ss), 16 ps (tt) and 5 ps (ff) from
one clock slew to the next, so the layout's 0.155 ns at ss lies well inside it.

Netlist
-------

The bisection runs on the input registers with the first bank gates that each drives, clocked by a replay of
``clk_buf0`` and ``clk_buf1``. These were recorded at each corner and clock slew from the periphery netlist, which
holds both ports' control logic and all their input registers, and so every load on ``clk_buf``. The replay's
clock-to-output delays agree with the periphery's to within 0.4 ps for a rising register output. A falling output
comes 2 ps (ff) to 4 ps (ss) late, probably because the replayed period is the one in which the registers capture a
one, and ``clk_buf``'s load differs slightly with the registers' state.
That puts ``setup_fall`` up to 4 ps low and ``hold_rise`` up to 4 ps high.

.. list-table:: Delay from the clock pin to ``clk_buf`` at 50% (ns)
   :header-rows: 1

   * - Clock slew (ns)
     - ss ``clk_buf0``
     - ss ``clk_buf1``
     - tt ``clk_buf0``
     - tt ``clk_buf1``
     - ff ``clk_buf0``
     - ff ``clk_buf1``
   * - 0.02
     - 0.389
     - 0.348
     - 0.276
     - 0.243
     - 0.224
     - 0.195
   * - 0.1
     - 0.416
     - 0.374
     - 0.294
     - 0.261
     - 0.232
     - 0.203
   * - 0.3
     - 0.476
     - 0.434
     - 0.317
     - 0.284
     - 0.234
     - 0.205

Whole macro against the periphery
---------------------------------

``char/inputs/clock_buffer.py`` runs the same 1 ns transient at tt on the whole macro and on the periphery: one
rising edge on ``clk0`` with 0.1 ns of slew, ``addr0[1]`` captured from one to zero and ``addr0[5]`` from zero to
one (read on the node inside each register that drives its output through one inverter). Both netlists have their
transistors on top-level copies of the kit's models, since ngspice had not finished reading the whole macro
through the kit's device wrappers after an hour. The periphery gives the same figures through the wrappers, which
the benches use.

.. list-table:: Whole macro and periphery at tt, 0.1 ns of clock slew (ns from the clock pin's 50% point)
   :header-rows: 1

   * - Arc
     - Whole macro
     - Periphery
     - Difference
   * - ``clk0`` to ``clk_buf0``
     - 0.291634
     - 0.291637
     - 0.003 ps
   * - ``clk0`` to ``addr0[1]``'s register, falling output
     - 0.386197
     - 0.386200
     - 0.003 ps
   * - ``clk0`` to ``addr0[5]``'s register, rising output
     - 0.341490
     - 0.341493
     - 0.003 ps
   * - Analysis time
     - 217 s
     - 7.5 s
     -

The reduction changes these arcs by 3 fs, far below the bisection's 2 ps. That is expected, since the bank loads
neither ``clk_buf`` nor the register outputs beyond the first gates that the periphery keeps. The whole run took
257 s with reading the netlist, and a second run of ``clock_buffer.py`` with both netlists gave the same
figures (233 s for the whole macro).

Results
-------

Setup is negative and hold positive at every corner. The input registers capture on ``clk_buf``, which comes 0.2 to
0.48 ns after the clock pin, and that delay moves the whole window later. Measured from ``clk_buf`` the registers
themselves need 0.06 to 0.10 ns of setup and -0.03 to -0.09 ns of hold at tt. Within a port every input gives the
same figure to within 2 ps at every grid point, since every input register is the same cell on the same ``clk_buf``
and only its output load differs. The table gives the worst of the port's inputs.

.. list-table:: Setup and hold at 0.1 ns of clock slew and 0.05 ns of input slew, and the range over the grid (ns)
   :header-rows: 1

   * - Corner
     - Clock
     - setup_rise
     - setup_fall
     - hold_rise
     - hold_fall
     - Setup over the grid
     - Hold over the grid
   * - ss
     - ``clk0``
     - -0.325
     - -0.292
     - 0.361
     - 0.298
     - -0.397 to -0.228
     - 0.234 to 0.430
   * - ss
     - ``clk1``
     - -0.252
     - -0.261
     - 0.303
     - 0.270
     - -0.331 to -0.188
     - 0.206 to 0.370
   * - tt
     - ``clk0``
     - -0.236
     - -0.198
     - 0.259
     - 0.202
     - -0.267 to -0.145
     - 0.150 to 0.289
   * - tt
     - ``clk1``
     - -0.183
     - -0.175
     - 0.216
     - 0.180
     - -0.214 to -0.122
     - 0.128 to 0.245
   * - ff
     - ``clk0``
     - -0.189
     - -0.152
     - 0.206
     - 0.155
     - -0.197 to -0.113
     - 0.117 to 0.214
   * - ff
     - ``clk1``
     - -0.147
     - -0.131
     - 0.170
     - 0.136
     - -0.155 to -0.092
     - 0.097 to 0.178

Setup grows with the input slew (a 0.2 ns input needs 28 to 47 ps more than a 0.02 ns one) and hold shrinks by about
the same amount. At ss and tt a slower clock moves the window later, following ``clk_buf``'s delay. At ff that delay
hardly changes above 0.1 ns, and the window moves slightly earlier instead.

Worst bit
---------

With every address bit simulated (``--address-bits all``, 0.2 ns of clock slew, 0.1 ns of input slew, at ss and
ff, and at tt with 0.1 and 0.05 ns), the column bit ``addr0[0]`` alone set the setup of a rising address, and all
eight bits failed together at the last failing step of every other figure. The same held for ``addr1``. The
column bit drives only the column decoder's buffer, so it has the shortest clock-to-output delay (0.363 ns at tt
against 0.381 ns for the bits on the 3-to-8 predecoder) and the least absolute room under the 10% criterion. The
rows for the address buses are the column bit's. The figures with every bit simulated agree with the grid's rows
to the last digit. ``din0`` and ``wmask0`` are run on bit 0, as all their bits carry the same register and load in
this netlist.

Comparison with the kit's view
------------------------------

The kit's typical view gives 0.103 ns of setup and -0.056 ns of hold on every input at every slew. At tt the
measured setup lies between -0.267 and -0.122 ns and the hold between 0.128 and 0.289 ns. The view is pessimistic by
0.23 to 0.37 ns on setup and optimistic by 0.18 to 0.35 ns on hold. The view's window sits about where the register
needs it against ``clk_buf`` (0.06 to 0.10 ns of setup and -0.03 to -0.09 ns of hold), so it appears to leave out
``clk_buf``'s delay from the pin. The view also has no slew dependence, while the measured figures move by up to
0.05 ns at ff, 0.08 ns at tt and 0.14 ns at ss over the grid, and it ends at 0.04 ns of slew.

The hold matters for sign-off. At ff the inputs need 0.10 to 0.21 ns of hold against the view's -0.056 ns, so a
macro input that passes hold against the view by less than about 0.27 ns will fail against these figures. The
re-timing of release 1.2's layout with the new views will show which do. Setup gains 0.2 to 0.5 ns over the view at
every corner.

Failures
--------

The bench was seen to fail on a bad input once. With ``--models`` naming a model library that does not exist,
ngspice stopped at the library and the bench exited 1 with no rows written::

   error: ngspice stopped: Error: Could not find library file .../combined/missing.lib.spice

A corner name outside ss, tt and ff also exits 1 with no rows.

What is left out
----------------

The netlist has no wire. ``clk_buf0`` reaches 46 registers and ``clk_buf1`` 9, and a register far from the
driver gets its clock later than these figures assume, which lowers its setup and raises its hold by that delay.
The input pins' wires to their registers and the routed load on ``clk_buf`` are missing as well. An extracted
periphery would close this and was not run. The minimum pulse widths and the read path are characterized
separately.
