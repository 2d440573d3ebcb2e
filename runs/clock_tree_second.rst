Clock pin slew and a trial of a clock trunk
===========================================

Sign-off's clock pin slew at the typical corner had risen from 104 ps in run A to 139 ps in run D, against its
limit of 150 ps. We found the pins near the limit on run D's layout, changed the SRAM clock step to cure them, and
then tried a buffered clock trunk from the port to the centre of the logic band. The slew fix is kept. The trunk is
left out.

Every run below started from run D's placed design and redid only the clock tree and global route stages, on 4
threads, each in a build folder of its own. The figures at those stages were read in the router's timer, one corner
a session, with placement estimates after the clock tree and the global route's estimates after global route. The
figures marked "routed" are from sign-off's own extraction of a routed layout.

Pins near the limit
-------------------

The sign-off figure counts register clock pins only. On run D's layout, 85 of them were over 120 ps at the typical
corner, and all 85 were capture registers of the SRAM read data, on four leaf nets.

.. code-block:: text

   pass slew/func/tt_025C_1v80: 138.78 ps (at most 150), u_interpolator.capture_next[1]$_DFF_P_/CLK; 0 of 9732 pins over

.. list-table:: Clock pins of run D at the typical corner, extracted
   :header-rows: 1

   * - Pins
     - Worst slew (ps)
     - Cause
   * - Capture registers, 85 on 4 nets
     - 138.8
     - One clkbuf_8 behind each delay cell drove every capture register of a tree leaf, 20 to 22 registers spread
       over up to 172 um.
   * - Other registers
     - 109.8
     - The tree's own leaves, which the tree builder aims at 162.8 ps at the slow corner.
   * - SRAM clk1, upper row
     - 422.5 (644.1 at the slow corner)
     - The hub drove the clk1 pin 450 um away at the far end of the north face, and the whole channel down to the
       buffers between and under the rows, about 1.4 mm of wire on one net.
   * - SRAM clk0 and lower row clk1
     - 146.2
     - One wire of up to 480 um each from the buffers in the channel.
   * - Inputs of the buffers between and under the rows
     - 317.7 (483.9 at the slow corner)
     - The same hub net as the upper row's clk1.
   * - Tap buffers and repeaters
     - 119.7 (250.8 at the slow corner)
     - Not near any limit.

The SRAM pins are not in sign-off's clock pin figure, but they are held to the constraints' 0.75 ns like every
other net, and 644 ps at the slow corner left little room.

Fix
---

``flow/sram_clock.tcl`` now splits the capture registers of each leaf net into groups of at most 12, taken from west
to east, each behind its own delay cell and clkbuf_8. In each SRAM column the hub drives the buffer between the rows,
which drives the one under the lower row, and each clk1 pin gets a clkbuf_16 of its own beside the hub or the middle
buffer. Every SRAM pin still arrives before the earliest capture register at both corners, as the step checks.

.. code-block:: text

   [INFO FLW-0944] SRAM clock at slow: macros at most 3.070 ns, 160 capture registers from 3.373 ns
   [INFO FLW-0944] SRAM clock at fast: macros at most 1.283 ns, 160 capture registers from 1.305 ns

We also tried a tighter slew aim for the whole tree (``set_max_transition -clock_path 0.14`` before the tree is
built). It brought the registers to 95 ps at the typical corner, but the tree came 1 ns later, setup fell to
0.49 ns and global route added 480 hold buffers, so it was dropped.

Results
-------

Insertion delay is given as the earliest and latest register clock arrival, and skew as their difference, both for
the registers outside the capture groups. The capture registers are clocked late on purpose and are listed apart.
Setup is at the slow corner and hold at the fast one, in ``func``.

.. list-table:: Run D's tree against the kept change
   :header-rows: 1

   * - Figure
     - Clock tree, before
     - Clock tree, after
     - Global route, before
     - Global route, after
     - Routed, before (run D)
     - Routed, after
   * - Registers, slow (ns)
     - 2.163 to 2.596
     - 2.161 to 2.596
     - 2.173 to 2.587
     - 2.182 to 2.593
     - 2.160 to 2.576
     - 2.151 to 2.561
   * - Skew, slow (ns)
     - 0.433
     - 0.436
     - 0.414
     - 0.412
     - 0.417
     - 0.411
   * - Registers, typical (ns)
     - 1.210 to 1.477
     - 1.209 to 1.470
     - 1.248 to 1.492
     - 1.240 to 1.475
     - 1.194 to 1.460
     - 1.185 to 1.448
   * - Registers, fast (ns)
     - 0.838 to 1.043
     - 0.838 to 1.035
     - 0.860 to 1.056
     - 0.861 to 1.042
     - 0.799 to 0.992
     - 0.794 to 0.986
   * - Skew, fast (ns)
     - 0.205
     - 0.198
     - 0.196
     - 0.181
     - 0.193
     - 0.191
   * - Capture registers, slow (ns)
     - 3.230 to 3.680
     - 3.204 to 3.642
     - 3.253 to 3.803
     - 3.223 to 3.727
     - 3.241 to 3.762
     - 3.203 to 3.720
   * - Capture registers, fast (ns)
     - 1.243 to 1.466
     - 1.239 to 1.449
     - 1.270 to 1.498
     - 1.256 to 1.478
     - 1.200 to 1.427
     - 1.195 to 1.407
   * - SRAM clock pins, slow (ns)
     - 2.215 to 3.201
     - 2.365 to 3.224
     - 2.150 to 3.240
     - 2.317 to 3.087
     - 2.179 to 3.296
     - 2.300 to 3.182
   * - SRAM clock pins, fast (ns)
     - 0.962 to 1.350
     - 1.005 to 1.347
     - 0.925 to 1.342
     - 0.975 to 1.289
     - 0.859 to 1.258
     - 0.903 to 1.229
   * - Register clock pin slew, typical (ps)
     - 142.6
     - 109.3
     - 178.1
     - 116.1
     - 138.8
     - 104.6
   * - SRAM clock pin slew, slow (ps)
     - 555.8
     - 282.1
     - 610.4
     - 322.7
     - 644.1
     - 291.0
   * - Setup slack (ns)
     - +0.733
     - +0.611
     - +0.562
     - +0.743
     - +0.626
     - +0.825
   * - Hold slack (ns)
     - +0.101
     - +0.103
     - +0.101
     - +0.113
     - +0.107
     - +0.110
   * - Hold buffers added
     - 45
     - 53
     - 46
     - 37
     - not counted
     - not counted

Hold in ``shift`` at the fast corner after global route was +0.096 ns before and +0.112 ns after. On the routed
layout sign-off's clocks, slack and electrical checks passed. Its port skew in ``shift`` reads 1.1475 ns against
1.2 ns (1.1417 ns in run D). That pin is ``u_data_buffer.captured[11]``, a capture register at the head of a
chain, which the delay cell clocks late on purpose, so that margin is the same as before.

.. code-block:: text

   pass slew/func/tt_025C_1v80: 104.63 ps (at most 150), u_combiner.u_refiner.g_ring[15].word[29]$_DFF_P_/CLK; 0 of 9732 pins over
   pass setup/func/ss_100C_1v60: 0.82516 ns (at least 0), u_interpolator.stage1_qs_low[8]$_DFF_P_/Q to u_interpolator.stage2_y_i[15]$_DFF_P_/D
   pass hold/func/ff_n40C_1v95: 0.10968 ns (at least 0), pwdata[20] to u_apb_regs.csi_shift[4]$_DFFE_PP0P_/D
   pass port_skew/shift/ss_100C_1v60/clk: 1.1475 ns (at most 1.2), u_data_buffer.captured[11]$_DFF_P_/CLK at 3.514, mean 2.367

The worst register is now a leaf of the tree itself, with 45 ps to the limit. On the routed layout the inputs of
the SRAM column buffers read at most 219 ps at the slow corner, against 484 ps in run D.

Clock trunk trial
-----------------

The trunk was five clkbuf_16 in a chain from the clock port (west edge, y 1,363 um) to the centre of the logic band
at (1,450, 1,452) um, at most 500 um apart, with every clock sink moved to its last net. It was added in the clock
tree step's first hook, on top of the kept change, and tried in two ways.

#. The tree builder was given the trunk's last net, ``pclk`` and the output of every clock gate. Each net then got
   a tree of its own, balanced only within itself. The main tree took 1.46 ns from the trunk, but with the 26
   gated branches the registers came out 1.9 ns apart, and those of ``pclk`` 0.6 ns apart.
#. The trunk was kept as it stood and the tree was built from the clock, through it. The branches were balanced,
   but the trunk took 1.74 ns to the centre at the slow corner (0.35 ns a stage), and the tree below it still took
   about 2.3 ns, the same as run D's whole tree from the port.

.. list-table:: Trunk trials at global route, against the kept change
   :header-rows: 1

   * - Figure
     - Kept change
     - Trunk, tree on given nets
     - Trunk, tree through it
   * - Registers, slow (ns)
     - 2.182 to 2.593
     - 2.902 to 4.836
     - 3.934 to 4.533
   * - Skew, slow (ns)
     - 0.412
     - 1.934
     - 0.599
   * - Registers, fast (ns)
     - 0.861 to 1.042
     - 1.166 to 1.954
     - 1.524 to 1.783
   * - Skew, fast (ns)
     - 0.181
     - 0.788
     - 0.259
   * - Setup slack (ns)
     - +0.743
     - +0.285
     - +1.483
   * - Hold slack (ns)
     - +0.113
     - +0.094
     - +0.101
   * - Hold buffers, clock tree and global route
     - 53 and 37
     - 953 and 461
     - 74 and 82

Neither way lowered insertion delay or skew, so the trunk is left out. The tree's latency is set by the gated
branches, which it balances against the rest, and not by the distance from the port, so a trunk only adds its own
delay. The later tree did gain setup slack, but the rule for the trial was to keep it only if it lowered insertion
delay and skew.

Commands
--------

Each trial had its own folder under ``build/`` with run D's results up to ``3_place.*``, logs and stamps copied by
``cp -a``. The stages were run from a copy of the committed flow with only the clock tree files changed, and with
the placed design held as it was:

.. code-block:: text

   make -o build/clock_a2/results/sky130hd/lugworm/base/3_place.odb BUILD=build/clock_a2 NUM_CORES=4 cts global-route
   make -o build/clock_a2/results/sky130hd/lugworm/base/3_place.odb BUILD=build/clock_a2 NUM_CORES=4 final
   signoff run signoff/lugworm.toml -D build=build/full --only clocks -j 2 -v --out build/clock/clocks_full
   signoff run signoff/lugworm.toml -D build=build/clock_a2 --only clocks -j 2 -v --out build/clock/clocks_a2
   signoff run signoff/lugworm.toml -D build=build/clock_a2 --only slack,electrical -j 2 -v --out build/clock/slack_a2

What was not checked
--------------------

The kept change was routed and judged by sign-off's clocks, slack and electrical checks only. DRC, LVS, antennas,
routing, power and the project's own checks were not run on it, and no whole sign-off was run. Paths through the
SRAMs rest on their typical-only view, so their slack figures are estimates. The trunk trials were judged at the
clock tree and global route stages only and were never routed.
