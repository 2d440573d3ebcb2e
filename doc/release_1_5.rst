Lugworm-CE release 1.5
======================

Release 1.5 settles the two questions that release 1.4 left about the macro at ss_100C_1v60. It tries a third
course for 80 MHz at ss, a shaper that delays the SRAM clock's rising edge, and finds that no clock shape can serve:
once both phases are short in every cycle, no split of the 12.5 ns period reads right at ss. 80 MHz at ss is
therefore a listed miss of the block, final after three courses (run record SRAM read at ss: the third course of
release 1.5). It also shows that the block never has port 1 of a macro read a row that port 0 selects in the same
cycle, the case in which the macro lost its 1-to-0 reads at ss, and asserts that in every RTL simulation. The layout,
the views, the outline, the pins and the function are release 1.4's, file for file.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - An assertion in the SRAM wrapper that port 1 never reads a row that port 0 selects in the same cycle, naming
       the macro, and its own test
     - ``rtl/lugworm_sram.sv``, ``tests/sram_row/``, ``make sram-row``
     - fires in no run of the testbench, the cases or the project's benches, and on a planted E address; synthesis
       unchanged byte for byte
   * - The SRAM unit bench's port 1 reads a row of its own where both ports are selected
     - ``tests/unit/sram_tb.sv``
     - its random addresses had put both ports on one row
   * - A trial of the rise-delaying shaper on the routed layout and its window per pin and phase in sign-off's model
     - ``scripts/shaper_trial/``, ``make shaper-window``, ``make shaper-window-signoff``
     - each pin's window at ss is 0.19 ns wide at 5% and closes at 6.66%; the pins need delays 0.45 ns apart
   * - The read and pulse benches run every cycle at a given high and low phase; a joint search at ss
     - ``char/read/``, ``char/read/joint.py``, ``char/results/read_joint_ss.csv``
     - no split of 12.5 ns, 11.905 ns or 11.364 ns reads right at ss; the nearest right split is 3.2 ns high with
       9.4 ns low
   * - Cases that put each left-out of the extracted netlist in or bound it, at ss
     - ``char/margin/``, ``char/results/margin_ss.csv``
     - the margin comes to 25.7% on the low phase and 81.0% on the high; the supply resistance with the source
       contacts adds 1.73 and 2.04 ns
   * - A comparison of the kit's two 256x32 dual-port netlists
     - ``char/compare_macros.py``
     - the other macro has the same replica timing, sense amplifier, precharge and array, with narrower drivers
   * - The pending rows of setup and pulse width at ss name the three courses
     - ``tb/pending``
     - the reasons, not the items, changed
   * - Specification, integration notes, design review (R47 to R51), README
     - ``doc/``, ``README.rst``
     - the ss miss final, the period a top must give the macro at ss, the one-row answer

The design's logic is release 1.3's. The only RTL change is the wrapper's assertion, which synthesis drops.

Figures
-------

Release 1.5's figures come from run R1, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``0214025``
into an empty build folder at the default thread count, and run R2, ``signoff run --release`` from a clean checkout
of ``b387bdf`` on run R1's build (run record Release 1.5). Run R1's synthesized netlist, final DEF, GDS, netlist and
parasitics equal run O's byte for byte, and every sign-off figure equals release 1.4's (README, Targets and
results). Every figure on a path through a macro rests on the corner views and is an estimate.

.. list-table:: The three courses for 80 MHz at ss_100C_1v60
   :header-rows: 1

   * - Course
     - Best figure
     - What limits it
   * - Unshaped 50% clock (runs O and R1)
     - pins' low phase 5.81 ns against 8.41 ns (pulse width -2.60 ns); setup -1.399 ns on 384 read data paths
     - the macro's read ends 8.7 to 9.0 ns after the falling edge
   * - Shaper ending the high phase early (release 1.4)
     - with 10% on each, the single-phase minimums take 12.60 of 12.5 ns
     - no window at ss; the delay cells shrink faster than the macro at tt and ff
   * - Shaper delaying the rising edge (release 1.5)
     - window 0.19 ns wide per pin at 5% on the single-phase minimums; jointly, no split of 12.5 ns reads, the
       nearest right split takes 12.6 ns
     - after a short high phase port 1's sense enable fires early in the next read; a high phase of about 4.3 ns
       removes it, and below that the low phase must be about 9.4 ns

With the block's 50% duty clock a chip needs a period of at least 18.54 ns at ss for 5% of margin on the macro's
figures, and 19.38 ns for 10%, from the pulse width alone (integration notes, Release 1.5).

What is known to be missing or unchecked
----------------------------------------

- The block is not signed off: sign-off's setup and pulse width at ss and its read data slew items at every corner
  stay pending, as in release 1.4.
- The margin cases are in no view. With the supply case (supply resistance and single source contacts as drawn, a
  bound) the macro misreads at tt at 80 MHz with the 50% clock and reads right at 15 ns; this stays open.
- The joint search ran at ss only, and the views carry the single-phase minimums, which do not hold where both
  phases are short.
- The read paths were not timed at the periods a top would need at ss.
- The other macro's comparison rests on its netlist; its layout and views were not read, and it was not simulated.
- The shaper trial removed fill and decap to place the shapers and did not time shift mode with declared clocks.
