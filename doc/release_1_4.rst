Lugworm-CE release 1.4
======================

Release 1.4 times every path through the ten macros on figures measured in SPICE of a netlist extracted from the
kit's layout of the macro, with resistance and capacitance on the read path, at ss, tt and ff, and closes the
layout on them, with release 1.2's outline, pins, function at the ports and locked testbench. The extracted netlist
shows that the macro cannot read at 80 MHz at ss: it needs a low phase of 8.41 ns and a high phase of 3.05 ns
there, and at ss its port 1 loses reads that turn every bit from 1 to 0 at any period tried. 80 MHz at ss is
therefore a listed miss of the block (decision (c), run record SRAM read at ss: the course of release 1.4), and
sign-off's setup and pulse width items at ss stay pending with their figures. At tt and ff the block meets every timing figure, and at ss every path that
does not start at a macro meets setup with about 1.5 ns to spare.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - The macro's netlist extracted from the kit's layout: periphery and routing flat with resistance and
       capacitance, the array as the kit's cells on RC ladders measured on strips, every transistor matched to the
       kit's netlist
     - ``char/extract/``, ``make char-extract``
     - the read is 0.9 to 1.7 ns longer at tt and ff than on the wired netlist, and 1.2 to 2.5 ns longer at ss than
       release 1.3's scaled rows
   * - The committed SRAM table takes every read row from the extracted netlist at its own corner, none scaled
     - ``char/sram_timing.csv``, ``make sram-timing``
     - the corner views, and so synthesis, the flow, sign-off and the hand-off views, time the extracted read
   * - A pattern bench on both ports after a warm-up, with every column and data change and reads after writes
     - ``char/patterns/``, ``make char-patterns``
     - release 1.3's ss misread is explained: a circuit mechanism at ss, not the bench's start
   * - The SRAM clock step, its valid time check and hold repair on the SRAM paths run one corner a session, and an
       own check compares the step's lags with the routed layout's
     - ``flow/corner_sessions.tcl``, ``flow/one_corner.tcl``, ``make check-sram-lags``
     - each corner's figures come from that corner's constraints alone, as in sign-off (review R43)
   * - The routing ECO reports the read paths at ss on their own as the listed miss, and judges and repairs every
       other path without them
     - ``flow/eco.tcl``
     - the flow carries the listed miss and still stops on any other
   * - The routing ECO holds register clock pins to 150 ps at tt in a session of that corner
     - ``flow/eco.tcl``
     - two clock leaf drivers grown by one size; 131 ps at sign-off where the tree left 156 ps
   * - Own check of the high and low phase at every macro clock pin against the measured minimums plus 10%
     - ``make check-sram-pulse``, among ``make signoff``'s own checks
     - the pulse width target is judged with its 10%, which sign-off's pulse width item does not add
   * - Own test that every net a cell drives is held to 0.75 ns in both modes at every corner
     - ``make slew-test``, among ``make signoff``'s own checks
     - a raised design limit, which a slew constraint for the read data nets would need, is caught
   * - Synthesis and the layout at a pinned 14 threads
     - ``Makefile`` (``LAYOUT_THREADS``)
     - ``make signoff`` at its default rebuilds the committed layout byte for byte
   * - Own tests of mutants 14, 21 and 90
     - ``tests/mutants/``, ``make mutant-tests``
     - the three survivors of release 1.3's sign-off are killed by the project's tests

The design's RTL is release 1.3's. The decision and its figures are in the run record SRAM read at ss: the course
of release 1.4, and the design review's findings R43 to R46 in ``doc/design_review.rst``.

Figures
-------

Release 1.4's figures come from run O, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``a58d4c5`` at the default thread count, and run Q, ``signoff run --release`` on the same layout (run record
Release 1.4). Release 1.3's come from runs M2 and N. Every figure on a path through a macro rests on the corner
views and is an estimate (specification, SRAM timing).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.3 (runs M2, N; wired views, ss scaled)
     - Release 1.4 (runs O, Q; extracted views)
   * - Setup at ss_100C_1v60, 5% OCV, 0.4 ns
     - no negative slack
     - +0.304 ns, a read path
     - listed miss: -1.399 ns on the read data paths (D1 ``dout1[15]``), the worst overall; +1.490 ns on every other
       path
   * - Setup at tt and ff
     - no negative slack
     - +2.515 ns; +3.451 ns
     - +1.294 ns; +2.047 ns, both read paths
   * - Hold at ss, tt and ff, 0.05 ns
     - no negative slack
     - +0.062, +0.204, +0.095 ns
     - +0.469, +0.210, +0.104 ns
   * - Hold on the valid time arc (R28) at ss, tt and ff
     - positive
     - +0.062 ns at ss, +0.157 ns at ff
     - +0.968, +0.651, +0.505 ns
   * - Hold at a macro input, measured hold
     - no negative slack
     - +0.174 ns at ff
     - +0.192 ns at ff
   * - High and low phase at the macro clock pins
     - measured minimum plus 10%, every corner and mode
     - not judged with the 10%
     - met at tt (low 5.77 against 5.38 ns) and ff and in shift; listed miss at ss in func (low 5.41 against 9.25 ns)
   * - Scan shift at 25 MHz; shift port skew
     - 40 ns; at most 1.2 ns
     - +14.05 ns; 0.319 ns
     - +12.35 ns; 0.283 ns
   * - SRAM input slew at ss; SRAM clock pin slew
     - at most 0.09 ns; within 0.3 ns
     - 0.089 ns; 0.141 ns
     - 0.075 ns; 0.147 ns
   * - Clock pin slew at tt
     - at most 150 ps
     - 130.7 ps
     - 131.5 ps
   * - Power on the bench's workload; the macros
     - at most 85 mW; at most 56 mW
     - 79.31 mW; 52.81 mW
     - 80.27 mW; 52.81 mW
   * - ``make power-report``: bench, idle, back to back
     - measured on the final netlist; idle at most 65 mW
     - 79.47, 59.09 and 113.65 mW (runs R1 to R3)
     - 80.52, 59.59 and 115.47 mW (runs V1 to V3)
   * - IR drop; at the strap ends
     - within 3%
     - 0.03%; 0.26% and 0.27%
     - 0.03%; 0.27% and 0.27%
   * - Latency; cycles per symbol
     - at most 22; at most 112
     - 21; 105
     - 21; 105
   * - Die and pins
     - unchanged
     - equal to release 1.2's abstract
     - equal to release 1.2's abstract
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - Slew, capacitance and fanout
     - the limits; no cell-driven net looser than 0.75 ns
     - open at ss and tt on the read data edge
     - open at ss, tt and ff on the read data edge (1.73, 1.65, 1.24 ns); every cell-driven net held to 0.75 ns
   * - Reproducible build
     - ``make signoff`` at its default rebuilds the views
     - no (14 against 8 threads)
     - yes, ``rebuilt`` 10 of 10 in run O
   * - Mutants
     - own tests kill 14 and 21
     - 28 of 30 and 19 of 20; 14, 21 and 90 survive
     - 28 of 30 and 19 of 20 in sign-off; 14, 21 and 90 killed by ``make mutant-tests``
   * - Sign-off
     - SIGNOFF PASS; ``--release`` with only decision (c)'s miss open
     - M2 open on slew; N failed on slew
     - O: SIGNOFF OPEN, 29 passed, open only on the pending items; Q: failed only on the eight pending items, 30 passed
   * - Cells
     - 
     - 43,415 synthesized, 9,964 registers
     - 43,412 synthesized, 9,964 registers

The worst setup path at ss runs from bank D1's ``dout1[15]`` to its bank register. The macro's arc from the
falling edge at its pin takes 8.72 ns of it with the 10% derate, and the register clocks about 3.3 ns after D1's
pin, behind five ``clkdlybuf4s50_2``, as late as the valid time at ff allows. At tt the worst is E's ``dout0[24]``
into ``capture_next[24]`` with +1.294 ns.

Power
-----

``make power-report`` on run O's final netlist simulates the bench's workload, the idle stream and back to back in
the four-state simulator (runs V1 to V3, ``runs/power_table_1_4.rst``): 80.52, 59.59 and 115.47 mW, against
sign-off's 80.27 mW on the bench's workload, about 1 mW over release 1.3's runs. The macros' power rests on the
kit's typical view at every corner.

Views
-----

``views/`` holds release 1.4's abstract LEF, a timing view per mode and corner, each mode's constraints and
``release.txt``. Run O rebuilt them from a clean checkout at the default thread count and sign-off found them equal.
The abstract has release 1.2's outline and the same 199 pins with 338 shapes. The block's timing views time its SRAM
paths on the extracted corner views, so the ss view carries the listed miss inside the block.

What is known to be missing or unchecked
----------------------------------------

- 80 MHz at ss is a listed miss: setup -1.40 ns on the 384 read data paths and the macros' clock pins' low phase
  2.60 ns short of the measured minimum at ss. Sign-off's two items stay pending, and ``signoff run --release`` ends
  failed on them and on the slew items.
- Sign-off's slew items at every corner in both modes are pending: the macros' read data edge is 1.06 to 2.32 ns on
  the extracted netlist, over the constraints' 0.75 ns at any load, and no constraint can hold those nets to a limit
  of their own (run record Slew limit of the SRAM read data nets).
- Every figure through a macro is an estimate. The extracted netlist leaves out the supplies' resistance inside the
  macro, the coupling between the array's lines (counted as to ground), a figure for each column's lines apart from
  the strip's, the word lines' poly and contact resistance, and any difference between the cells' layout and the
  kit's schematic. Its reductions were measured on one column only.
- The pulse widths were searched at 0.155 ns of clock slew only and stand for every clock slew. The layout's macro
  clock pins read at most 0.147 ns at ss (``clk0``) and 0.142 ns (``clk1``).
- At tt the read data settle 5.4 to 5.7 ns after the falling edge; the pattern bench's stricter criterion (each 1 above
  90% for the whole last 0.5 ns) finds 509 bits late at tt at 80 MHz, with every value right.
- Reads after unselected cycles, which the data banks see, were run at tt and ff at 80 MHz and at ss at 25 ns, not at
  ss at 80 MHz. Port 1's lost 1-to-0 reads at ss came only with port 0 on the same row; whether the block ever reads
  one row on both ports of a macro at once was not examined.
- Sign-off's models check of the corner views was not run: each of its arcs would simulate the whole macro bit by
  bit.
- Sign-off's mutant count is the locked bench's. Mutants 14, 21 and the control draw's 90 are killed only by the
  project's own tests, and the test of 90 reads a net inside the block, since no port shows it.
- Release 1.3's open points stand where this release does not change them (its release note).
