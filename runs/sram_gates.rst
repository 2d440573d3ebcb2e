SRAM port clock gates
=====================

Each SRAM port's clock now runs only in the cycles that select the port, the first change of the power plan for
the next release (candidate A). This record covers the RTL, the SRAM clock step that hangs the gated pins on the
register tree, and one run of the flow to the clock tree stage in ``build/A`` from commit ``9b4e1fa``. Routing,
the final layout and the timing and power sign-off were not run.

Changes
-------

``lugworm_sram`` puts a ``lugworm_clock_gate`` in front of ``clk0`` and ``clk1``, enabled by ``p0_en`` and
``p1_en``, with its test enable on ``scan_en``. In shift both gates are open. The ten instances connect
``scan_en``. An unselected port takes no edge and keeps its last read data. Every user reads a port only at the
edge after a cycle that selected it: the data buffer's capture register is clocked on ``select_any`` and muxes by
``select``, the interpolator's capture registers load one cycle behind ``request_prev`` and use ``capture_next``
and the correction only where ``request_next`` and the marks say so, and the estimator stores ``capture_word`` only
on ``capture_valid``. Port 0 of the data banks and of C is never read.

``flow/cts_pre.tcl`` takes the gates' clock inputs off the clock before the tree is built, checks that every macro
clock pin is driven by a gate, and moves each gate beside its pin, in the channel under the south face for
``clk0`` and over the north face for ``clk1``. Each gate's enable gets a ``buf_2`` of its own beside the gate. The
branch buffers of ``flow/sram_clock.tcl`` now drive the gates' clock inputs, and the step balances the macro pins,
through the gates, against the capture registers' earliest arrival at both corners, as before. The one-root-net
check takes the net above the gates. The step also prints each pin's way (FLW 943) and fails where a gate's
enable has no driver of its own or that driver takes a chip select's net (FLW 949, review R15).

Gates after legalization stand 6.5 to 14 um from their pins, and the enable buffers 8 to 15 um from their gates.
The wire from a gate to its pin adds less than 1 ps.

Gate drive
----------

With the real load beside the pin, ``sdlclkp_4`` was at most 5 ps faster than ``sdlclkp_2`` at the slow corner
and 8 ps at the fast corner, on all 20 gates. ``sdlclkp_2`` is kept.

.. list-table:: Gate delay from CLK to GCLK on the placed tree (ns)
   :header-rows: 1

   * - Gate
     - Input slew, slow
     - ``sdlclkp_2`` slow / fast
     - ``sdlclkp_4`` slow / fast
   * - ``clk0`` of the upper row
     - 0.20 to 0.21
     - 0.355 to 0.358 / 0.112 to 0.113
     - 0.353 to 0.355 / 0.105
   * - ``clk0`` of the lower row
     - 0.07
     - 0.304 to 0.310 / 0.097 to 0.099
     - 0.302 to 0.305 / 0.090 to 0.092
   * - ``clk1``, both rows
     - 0.16 to 0.17
     - 0.336 to 0.344 / 0.107 to 0.110
     - 0.334 to 0.340 / 0.100 to 0.103

Clock tree stage
----------------

The step's messages:

.. code-block:: text

   FLW-0946 sram_clock_hub_0 on clknet_5_0__f_clk, latest pin at 4.195 ns
   FLW-0946 sram_clock_hub_1 on clknet_5_0__f_clk, latest pin at 3.830 ns
   FLW-0946 sram_clock_hub_2 on clknet_5_7_0_clk, latest pin at 4.226 ns
   FLW-0946 sram_clock_hub_3 on clknet_6_2__f_clk, latest pin at 4.196 ns
   FLW-0946 sram_clock_hub_4 on clknet_4_1_0_clk, latest pin at 4.082 ns
   FLW-0944 SRAM clock at slow: macros at most 4.238 ns, 160 capture registers from 4.528 ns
   FLW-0944 SRAM clock at fast: macros at most 1.701 ns, 160 capture registers from 1.734 ns

The gate adds about 0.34 ns at the slow corner and 0.11 ns at the fast one, and the step makes up for it by its
choice of tree net for each branch. Four of the five taps now take the clock 0.11 to 0.39 ns earlier at the slow
corner than in release 1.1. The western one takes it 0.31 ns later, but on a net from which its branch is 0.18 to
0.19 ns shorter. The branch from the tap to the gate is the same branch as before, and ends at the gate's clock input
where it ended at the macro pin. The branch column below counts the tap, any repeater, the hub and the branch buffers
on the way, with their wires. The capture registers come from 4.528 ns at the slow corner and 1.734 ns at the fast
corner (release 1.1: 4.412 and 1.666).

.. list-table:: Each SRAM clock pin at the tree stage, slow / fast corner (ns)
   :header-rows: 1

   * - Pin
     - Tree net
     - Tap input
     - Branch to the gate
     - Gate
     - Pin
     - Release 1.1's pin
   * - D0 ``clk0``
     - ``clknet_5_0__f_clk``
     - 2.023 / 0.804
     - 1.474 / 0.622
     - 0.358 / 0.113
     - 3.855 / 1.540
     - 3.370 / 1.404
   * - D0 ``clk1``
     - ``clknet_5_0__f_clk``
     - 2.023 / 0.804
     - 1.432 / 0.599
     - 0.340 / 0.109
     - 3.794 / 1.512
     - 3.329 / 1.381
   * - D2 ``clk0``
     - ``clknet_5_0__f_clk``
     - 2.023 / 0.804
     - 1.782 / 0.751
     - 0.304 / 0.097
     - 4.109 / 1.652
     - 3.687 / 1.535
   * - D2 ``clk1``
     - ``clknet_5_0__f_clk``
     - 2.023 / 0.804
     - 1.854 / 0.779
     - 0.344 / 0.110
     - 4.221 / 1.694
     - 3.759 / 1.565
   * - D1 ``clk0``
     - ``clknet_5_0__f_clk``
     - 2.023 / 0.804
     - 1.089 / 0.457
     - 0.358 / 0.113
     - 3.471 / 1.375
     - 3.628 / 1.458
   * - D1 ``clk1``
     - ``clknet_5_0__f_clk``
     - 2.023 / 0.804
     - 1.049 / 0.435
     - 0.338 / 0.108
     - 3.411 / 1.348
     - 3.588 / 1.435
   * - D3 ``clk0``
     - ``clknet_5_0__f_clk``
     - 2.023 / 0.804
     - 1.392 / 0.583
     - 0.310 / 0.099
     - 3.725 / 1.486
     - 3.943 / 1.588
   * - D3 ``clk1``
     - ``clknet_5_0__f_clk``
     - 2.023 / 0.804
     - 1.469 / 0.614
     - 0.343 / 0.110
     - 3.835 / 1.529
     - 4.017 / 1.619
   * - E ``clk0``
     - ``clknet_5_7_0_clk``
     - 2.115 / 0.847
     - 1.399 / 0.586
     - 0.358 / 0.113
     - 3.872 / 1.546
     - 3.712 / 1.480
   * - E ``clk1``
     - ``clknet_5_7_0_clk``
     - 2.115 / 0.847
     - 1.358 / 0.563
     - 0.339 / 0.108
     - 3.811 / 1.518
     - 3.670 / 1.457
   * - C ``clk0``
     - ``clknet_5_7_0_clk``
     - 2.115 / 0.847
     - 1.708 / 0.715
     - 0.310 / 0.099
     - 4.132 / 1.660
     - 4.029 / 1.612
   * - C ``clk1``
     - ``clknet_5_7_0_clk``
     - 2.115 / 0.847
     - 1.779 / 0.743
     - 0.343 / 0.110
     - 4.237 / 1.700
     - 4.101 / 1.641
   * - D4 ``clk0``
     - ``clknet_6_2__f_clk``
     - 2.346 / 0.946
     - 1.125 / 0.465
     - 0.356 / 0.112
     - 3.827 / 1.523
     - 3.630 / 1.444
   * - D4 ``clk1``
     - ``clknet_6_2__f_clk``
     - 2.346 / 0.946
     - 1.082 / 0.441
     - 0.340 / 0.109
     - 3.768 / 1.495
     - 3.589 / 1.421
   * - D6 ``clk0``
     - ``clknet_6_2__f_clk``
     - 2.346 / 0.946
     - 1.433 / 0.592
     - 0.307 / 0.098
     - 4.086 / 1.636
     - 3.946 / 1.575
   * - D6 ``clk1``
     - ``clknet_6_2__f_clk``
     - 2.346 / 0.946
     - 1.505 / 0.622
     - 0.344 / 0.110
     - 4.195 / 1.678
     - 4.018 / 1.604
   * - D5 ``clk0``
     - ``clknet_4_1_0_clk``
     - 1.852 / 0.760
     - 1.505 / 0.626
     - 0.355 / 0.112
     - 3.713 / 1.498
     - 3.589 / 1.450
   * - D5 ``clk1``
     - ``clknet_4_1_0_clk``
     - 1.852 / 0.760
     - 1.463 / 0.603
     - 0.336 / 0.107
     - 3.652 / 1.470
     - 3.547 / 1.427
   * - D7 ``clk0``
     - ``clknet_4_1_0_clk``
     - 1.852 / 0.760
     - 1.813 / 0.754
     - 0.307 / 0.097
     - 3.972 / 1.611
     - 3.906 / 1.581
   * - D7 ``clk1``
     - ``clknet_4_1_0_clk``
     - 1.852 / 0.760
     - 1.886 / 0.784
     - 0.341 / 0.109
     - 4.080 / 1.653
     - 3.977 / 1.611

.. list-table:: Tree stage against release 1.1's layout (runs H and I), flow estimates
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.1
   * - Latest SRAM pin, slow (ns)
     - 4.238 (C ``clk1``)
     - 4.101 (C ``clk1``)
   * - Lead on the capture registers, slow (ns)
     - 0.290
     - 0.311
   * - Latest SRAM pin, fast (ns)
     - 1.701 (C ``clk1``)
     - 1.641 (C ``clk1``)
   * - Lead on the capture registers, fast (ns)
     - 0.033
     - 0.025
   * - Register tree latency, slow (ns)
     - 3.422 to 3.502
     - 3.322 to 3.417
   * - Worst setup before the tree step's repair (ns)
     - +0.206
     - +0.186
   * - Worst setup after repair (ns)
     - +0.749
     - +0.98
   * - Worst hold after repair (ns)
     - +0.100
     - +0.10
   * - Reads from the macros to their capture registers, worst setup (ns)
     - +2.322
     - +1.980
   * - Macro inputs, worst hold (ns)
     - +0.263
     - +0.186
   * - Design area (um2)
     - 2,609,580, 47%
     - 2,605,208, 47%

Setup after repair is 0.23 ns below release 1.1's, on paths that touch no SRAM or gate. The five worst endpoints
are in the combiner (``qq_high1``) and the estimator's scaled word (``scaled_low``), at +0.752 to +0.792 ns. The
netlist is a new synthesis, and before repair it had more setup slack than release 1.1's (+0.206 against +0.186),
so the difference comes from where repair stopped, above its 0.05 ns margin, and not from the gates. The SRAM
paths all gained: the reads by 0.34 ns and the hold at the macro inputs by 0.08 ns.

The gating checks, from each gate's enable to its clock input, have 8.278 to 10.215 ns of setup and 0.897 to
2.609 ns of hold at the slow corner, and 0.198 to 0.877 ns of hold at the fast corner. The chip selects read 58 to
85 ps of slew at placement estimates, under the specification's 0.1 ns.

Function
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``sh tb/run.sh``, twelve runs with the index and word checks bound
     - all pass, 185 word loads checked, latency 21 cycles, 105 cycles per symbol
   * - ``make unit-test``
     - all benches and the 19 cases pass
   * - ``make model-test``
     - 32 passed
   * - sign-off's lock, design, bench, coverage and mutants
     - all pass, mutants 29 of 30 caught
   * - CI's placed checks, floorplan check, withdrawn macro check and equivalence
     - all pass; both proofs equivalent

The mutant survivors are the two of release 1.1 (14, ``status_event`` never reset, and 90, ``valid_model`` never
reset). Mutant 9, ``csb1`` stuck low in ``lugworm_sram``, is set aside by rule as in release 1.1. No new survivor
came from the gates, so no new test was needed for review R17.

The SRAM unit bench now checks that an unselected port keeps its last read data. It failed on the ungated wrapper
(``port 1 held while unselected: got 00000000``) and passes on the gated one. FLW 940 failed on release 1.1's
placed database, whose pins hang on the clock net directly. FLW 949 failed on this run's database with one gate's
enable put back on its source net, and again with its buffer's input moved onto a chip select's net.

Other changes
-------------

With 46 clock gates on ``scan_en``, synthesis drove them through an inverter pair, and placement put a
``bufbuf_8`` between the two inverters. The scan enable tree stopped there (``scan_en reaches rebuffer11070
inverted``), since it followed only ``buf`` and inverter cells. It now follows ``bufbuf`` too, and names the cell
in that message.

Not checked
-----------

Nothing after the clock tree stage was run: routing, the final layout, extracted timing, the SRAM input slew check
and sign-off's shift mode on the gated layout, the scan shift simulation, the gate-level bench and the power figures.
The fast corner's lead of 0.033 ns rests on placement estimates. Release 1.1's lead, 0.025 ns at the tree stage by
the same measure, was 0.065 ns on its final layout. All SRAM figures rest on the typical-only SRAM view and are
estimates.
