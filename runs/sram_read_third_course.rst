SRAM read at ss: the third course of release 1.5
================================================

Release 1.4 left 80 MHz at ss_100C_1v60 a listed miss after two courses (run record SRAM read at ss: the course of
release 1.4). Release 1.5 tried a third before the miss is taken as final: a shaper that delays the SRAM clock's
rising edge by Y and keeps its falling edge. The shaper is not built. On the macro's single-phase minimums its
window at ss is open at a margin of 5% and closes at 6.66%, but no split of the 12.5 ns period reads right at ss
once both phases are short in every cycle, so no margin fits it. 80 MHz at ss stays a listed miss, now final after
three courses. Nothing in the RTL, the layout or the views changes for it.

The three courses
-----------------

.. list-table:: The three courses at ss_100C_1v60
   :header-rows: 1

   * - Course
     - Figures
     - Outcome
   * - Unshaped clock, 50% duty (release 1.4, run O)
     - The pins get a low phase of 5.81 ns against the macro's 8.41 ns (sign-off's pulse width -2.60 ns); the
       capture registers, clocked as late as the valid time allows, miss setup by 1.40 ns on 384 read data paths
     - listed miss
   * - Shaper that ends the high phase a delay after the rising edge (release 1.4)
     - With 10% on each phase the two take 12.60 ns of 12.5 ns before any variation on the delay, and the delay
       cells shrink faster than the macro's high phase, so tt and ff fail as well (run record Shaped SRAM clock
       prototype)
     - no window
   * - Shaper that delays the rising edge (release 1.5)
     - On the single-phase minimums, each pin's window of Y is 0.19 ns wide at 5% and closes at 6.66%, and the
       pins need delays 0.45 ns apart (run record Window of the rise-delaying SRAM clock shaper). Both phases short
       in every cycle: no split of 12.5 ns reads right, nor any of 11.905 or 11.364 ns (5% and 10% on both
       phases); the nearest right split is 3.2 ns high with 9.4 ns low, a period of 12.6 ns (run record SRAM joint
       phase search at ss)
     - no window at any margin

The margin
----------

The 5% of the cells' on-chip variation is the least margin. What the extracted netlist leaves out was put into it
or bounded, one item at a time at ss (run record SRAM margin at ss: what the extracted netlist leaves out). The
supplies' resistance inside the macro, with each transistor's source contact as the kit's layout draws it, makes the
macro need 10.10 ns of low phase and 5.08 ns of high phase; the coupling between a port's two bit lines adds
0.28 ns to the high phase; the word lines' poly and contacts, the columns and the cells against their schematic
move nothing or err on the safe side. With the 5%, the margin comes to 25.7% on the low phase and 81.0% on the high
phase, far beyond the 6.66% at which the window closes even on the single-phase minimums. Most of the supply case
probably comes from the single source contacts, and a case with the rails alone was not run, so it is a bound.

The best figure of the three is the joint search's: the macro reads at ss with some split of a 12.6 ns period and
with none of 12.5 ns, before any margin for what the netlist leaves out. With 5% on both phases that split would
take about 13.2 ns.

What limits it
--------------

The macro's own read. At ss its sense enable fires 8.84 ns (port 0) and 9.50 ns (port 1) after the falling edge on
the extracted netlist, and the precharge after a read needs its own time. When the high phase is short, port 1's
sense enable also fires about 2.6 ns after the next falling edge, because the replica delay chain has not reset,
and that early pulse latches the previous 1. A high phase of about 4.3 ns or more removes the early pulse, and then
the low phase can come down to 8.4 ns; below that the 0 arrives only about 8.9 ns after the falling edge and the
low phase must be about 9.4 ns (run record SRAM joint phase search at ss). Either way the two phases take more than
12.5 ns. No clock shape at the block's pins changes that.

Courses not open to the block
-----------------------------

- A two-cycle read. E is read on both ports and C read and written in every cycle of a drain, one antenna-tone a
  cycle, so each port of E and C is clocked in every cycle. A port clocked every other cycle halves the lane, and
  the block would take about 210 cycles a symbol against the specification's 112. The data banks alternate and
  could take it, but E and C would still set the miss.
- The memory release's other 256x32 dual-port macro, ``sram_1rw1r_32_256_8_sky130``. Its netlist has the same
  replica delay chain (9 stages of fanout 4, 45 inverters), sense amplifier, precharge, write driver, array and
  row decoder, and drivers of the clock, word line enable, sense enable and precharge 4 to 15 times narrower, so it
  can only be slower. The netlists differ also in the column multiplexer's transistors (3.0 against 2.88 um), the
  bit cell's small devices and the drain and source areas that only it carries. This rests on the netlists read
  side by side and was not simulated (run record SRAM joint phase search at ss, section The other 256x32 macro).

One row on both ports
---------------------

At ss the macro's port 1 lost every read that turns all 32 bits from 1 to 0 while port 0 selected the same row in
that cycle. The block never does that on any of its ten macros: the wrapper asserts it in every simulation of the
RTL, the assertion never fired in the testbench, the cases or the project's own benches, and it fired on a planted
E address (run record One row on both ports of the SRAM macros). That loss does not concern the block, and the
phases alone keep 80 MHz at ss a miss.

What a top must give the macro at ss
------------------------------------

With the block's 50% duty clock, the worst macro pin of release 1.5's layout gets a low phase 0.44 ns short of half
the period at ss (5.81 ns at 12.5 ns, sign-off's pulse width in run R1). The macro needs 8.41 ns of low phase when
the high phase is at least about 4.3 ns, which a 50% clock at these periods gives. A chip that must run at ss
therefore needs a period of at least 2 (8.41 (1 + m) + 0.44) ns there:

.. list-table:: Period at ss for the 50% duty clock (the pulse width alone)
   :header-rows: 1

   * - Margin m on the macro's figures
     - Period
     - Clock
   * - 5%
     - 18.54 ns
     - 53.9 MHz
   * - 10%
     - 19.38 ns
     - 51.6 MHz
   * - 25.7%, the margin with the left-outs' bounds
     - 22.02 ns
     - 45.4 MHz

Only the pulse width sets these periods. The read paths' setup and the valid-time hold were not timed at them, since
the block's SRAM clock step places its capture registers for 12.5 ns.

Not done
--------

- The joint search ran at ss only. At tt and ff the macro was not searched with both phases short; the pattern
  bench at 80 MHz with the 50% clock read every value right at tt and ff (run record SRAM read patterns and the ss
  misread), which is what the block runs there; at tt 509 bits settled later than that bench's stricter criterion.
- The margin cases are in no view. With the supply case the macro also misreads at tt at 80 MHz with the 50% clock
  and reads right at 15 ns (run record SRAM margin at ss, section The supply case at tt and ff); this stays open.
- The views carry the single-phase minimums. They hold where the other phase is long, as at the block's 50% duty
  at tt and ff, and the joint search shows that they do not where both phases are short.
