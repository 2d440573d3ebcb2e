Power plan for the next release
===============================

The next release recovers power at the same 80 MHz, outline and pins, with release 1.1's patched testbench locked
as its testbench. This plan judges each candidate change by its saving, its cost in area, timing and clock
structure, and how the unchanged testbench covers it. None of the changes is made yet. Every figure is at the
typical corner and names the run that gave it. The SRAM figures rest on the kit's typical-only view and are
estimates, and so are the savings, which are computed from measured power and the measured duty of the enables.

Baseline
--------

The run record Power baseline of release 1.1 splits run H's layout (release 1.0's layout, which release 1.1 keeps
at the same power) on three workloads: run H and run P1 the bench's workload (20 MHz pacing, about a third of the
cycles busy), run P2 the input stream idle with both clocks running, and run P3 back to back.

.. list-table:: Where the power goes (mW)
   :header-rows: 1

   * - Share
     - Run H
     - Run P2, idle
     - Run P3, back to back
   * - Total
     - 125.14
     - 108.48
     - 152.42
   * - The limits' 5 mW for each of the ten macros, which no change can recover
     - 50.00
     - 50.00
     - 50.00
   * - SRAM clock edges (9.589 pJ on every edge of ``clk0`` and ``clk1``, selected or not)
     - 30.69
     - 30.69
     - 30.69
   * - Clock tree (953 buffers and inverters, 26 clock gates, 20 delay cells and their nets)
     - 13.06
     - 11.26
     - 16.62
   * - Registers
     - 20.80
     - 16.23
     - 29.60
   * - Logic and other cells
     - 10.45
     - 0.20
     - 25.43
   * - SRAM read data and leakage
     - 0.14
     - 0.10
     - 0.10

Further measurements were made for this plan on the same layout and runs (run record Measurements for the power
plan):

- Run S1: the share of cycles in which each SRAM port is selected, from the activity of runs P1 to P3
  (``scripts/power/sram_select.tcl``). Each data bank is selected in 4.1% of the cycles of P1 (2.6% for D3 and
  D7), the correction store C in 28.0% and the estimate store E in 30.0%; in P3 11.1% (7.1%), 75.2% and 80.4%;
  in P2 0.2%, the configuration before the idle window.
- Run U1: the ungated registers by register name, whether synthesis found a load enable for them, and the power of
  the clock tree's leaf drivers shared among their sinks (``scripts/power/ungated_registers.py``, on runs P1 to
  P3).
- Run T1: the clock network power of three clock tree stage databases of the run record Trace of the register
  tree's insertion delay, with placement estimates and the constraints' default activity
  (``scripts/clock_trace/tree_power.tcl``): run F's tree 17.50 mW, the same placement with a mixed cell list
  16.88 mW, run D's tree 16.77 mW. Only the differences between them are used.
- Run D2: the share of cycles in which each register with a load enable loads, read from the hold select of its
  multiplexer in the activity of runs P1 to P3 (``scripts/power/duty/hold_duty.py``). Run D1, which was to take
  the duty from a simulation of a netlist with a gate on every enable, did not pass the testbench's comparison and
  gave no figures.
- Run D3: the share of cycles in which each estimator and tracker pipeline's valid bit is set, from the same
  activity (``scripts/power/duty/valid_duty.py``).
- Run D4: run U1's registers and leaf drivers by the candidate that each belongs to, with a leaf counted towards B
  or C only where all its sinks belong to it, and the power removed at the duty of D2 and D3
  (``scripts/power/duty/leaf_shares.py``).

.. list-table:: Ungated registers in run U1 (power of the registers, mW)
   :header-rows: 1

   * - Registers
     - Count
     - P1
     - P2
     - P3
   * - With a load enable found by synthesis
     - 3,914
     - 13.22
     - 12.98
     - 13.65
   * - Without, in the midamble estimator and phase tracker
     - 785
     - 2.93
     - 2.59
     - 3.51
   * - Without, elsewhere (input, control, APB, synchronizers and others)
     - 176
     - 0.68
     - 0.66
     - 0.70

The registers with an enable load in 4.6% of the cycles of P1, 0.7% of P2 and 11.4% of P3, weighted by registers
(run D2, 2,803 of the 3,914 read). That is far below the existing gates' duty (about 20% of P1 and 54% of P3), which
the plan first assumed for new gates. The pipelines of C are loaded in 2% of P1's cycles in the estimator and in 9%
to 34% in the tracker (run D3). Run U1 shared every leaf driver that serves only registers among all of them, so a
leaf that drives registers of B beside others counted towards B. Of U1's 4.53 mW for the registers with an enable,
2.62 mW sits on leaves that serve them alone, and of its 1.17 mW for those without, 0.40 mW. A further 1.42 mW sits
on leaves shared by B and C alone, and 2.62 mW on leaves that also drive other registers or clock cells, which no
new gate removes (run D4).

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Change
     - Saving, P1 (P2, P3), mW
     - Area
     - Timing and clock structure
     - RTL or flow
   * - A. Gate each SRAM port's clock on its enable
     - 27.99 (30.62, 23.43), less about 0.05 for the gates
     - 20 ``sdlclkp_4``, 450 um2
     - a gate in each of the 20 SRAM clock branches, about 0.35 ns at ss, which the SRAM clock step must take out of
       the branch so that the pins keep their arrival
     - RTL (``lugworm_sram``) and the SRAM clock step
   * - B. Clock gates for the registers that already have a load enable
     - 14.6 (14.9, 13.8); at most 15.3 (15.0, 15.7)
     - up to 283 gates, 6,400 um2, less the hold logic that the enables no longer need
     - gated branches under up to 283 more gates, which the tree builder balances only coarsely
     - flow (synthesis)
   * - C. Load enables for the wide pipeline registers of the estimator and tracker
     - 2.7 (2.8, 2.4); at most 3.1 (2.8, 3.7)
     - enable logic and up to 20 gates
     - an enable path into each gate; the estimator's word logic had 1.56 ns of slack at ss, and the other paths
       were not read
     - RTL
   * - D. A tree of buffers and inverters in place of one buffer family
     - about 0.5 (the same in each)
     - none
     - 0.9 ns less insertion delay, setup at the tree stage 0.70 ns against 0.98 ns
     - flow (the tree's cell list)
   * - E. Data gating of wide datapath registers
     - at most 1.8 (0, at most 4.9)
     - isolation gates on the operands
     - a gate level on datapath inputs
     - RTL
   * - F. Leakage
     - none
     - none
     - none
     - none

A. SRAM port clocks
~~~~~~~~~~~~~~~~~~~

The kit's view charges each port 19.18 pJ a cycle, 1.534 mW at 80 MHz, whether or not the port is selected, and the
data banks are selected in only 4.1% of P1's cycles. A clock gate in front of each ``clk0`` and ``clk1``, enabled by
the port's own enable, removes the edges of the unselected cycles, which the macro samples and then ignores. The
saving is the unselected share of 30.69 mW from run S1. It is the saving that the kit's view gives. A macro may draw
less in an unselected cycle than the view says, and the view holds no figure for that. The gate's enable is the chip
select's own net, which already meets the macro's setup at the same edge. The read data follows the falling edge, so
a gate that made the pins later would take its delay from the read data's half cycle and from hold at the macro's
inputs at ff (+0.095 ns is the block's worst hold today). The SRAM clock step must therefore replace a buffer level
of each branch with the gate. An unselected macro then keeps its last read data, where the kit's model now makes it
unknown after every edge, and the design reads the data only in the cycle after a selected one. Every case of the
testbench reads and writes all ten macros, and a missing edge loses a write or a read and changes the output tones,
so the bench and sign-off's gate-level simulation cover it.

B. Gates for registers with an enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis found a load enable for 3,914 ungated registers, among them the queues of the data buffer, interpolator
and estimator, the correlators of the phase tracker and the written-this-block marks. They stay ungated because the
flow infers no clock gates, and each draws about 3.4 uW whatever the workload, nearly all of it in its clock pin.
Clock gating in synthesis, ahead of the mapping of the flops, would put them behind one gate for each enable. The
saving is their own power and that of the leaf drivers that serve them alone (2.62 mW), in the cycles in which the
gate is closed. At the duty of run D2 this gives 15.2 mW in P1, 15.5 mW in P2 and 14.4 mW in P3 (run D4), less about
0.6 mW for the gates themselves (2.24 uW for each closed ``sdlclkp_4`` in P2, and 265 gates for 3,647 registers when
synthesis put them in for run D1). The bound takes every gate closed. A register whose hold select was not read
takes the duty of its group, and the 296 in groups with none read take the mean of all that were. Note that
synthesis with the project's constraints gave only one gate and kept the multiplexer of 1,697 bits whose enable it
found late or untimed, so the flow's synthesis must be set up so that these enables get their gates, or B loses a
part of its saving. More gates make the tree's gated and free branches harder to balance, and hold repair at ff may
need buffers. Scan needs each new gate's test enable. Sign-off's equivalence check proves gated registers against
the RTL, and the bench and gate-level simulation run on the gated netlist, so the unchanged testbench covers a gate
that misses a load.

C. Enables for the wide pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

785 registers of the estimator and tracker reload in every cycle (the estimator's products, captured word and scaled
word, and the tracker's products), 2.93 mW in P1 and 2.59 mW in P2. Loads qualified by the pipelines' valid bits
would let B's gates take the 734 of them that hold data, while their valid bits, counters and pointers keep their
clock. The estimator's pipelines are loaded in 2% of the cycles of P1 and 5% of P3, and the tracker's de-rotation
stages in 34% and 92% (run D3). With the leaves that serve these registers alone (0.40 mW) the saving is 2.75 mW in
P1, 2.79 mW in P2 and 2.45 mW in P3, less about 0.04 mW for up to 20 gates (run D4). The estimator's ``word`` loads
on ``scaled_valid`` or ``word_done``, as its limit needs. The bound takes every gate closed and the 1.42 mW of
leaves that B and C share, which goes only where the registers of both come under one gate. The estimator's changed
logic of release 1.1 had 1.56 ns of slack at ss, and the slack of the other pipelines' enable paths was not read.
The testbench compares every output with the model and its lines and branches must stay covered, so a load enable
that is too narrow fails it. An enable that is too wide changes only the power. Sign-off replaces a mutant that a
proof shows changes no output, so such a mutant is not by itself a survivor. The risk is a new survivor that the
locked testbench cannot answer, and each one gets a test of the project's own outside the locked bench that fails on
it, shown failing once (design review, R17).

D. The tree's cell family
~~~~~~~~~~~~~~~~~~~~~~~~~

On run F's placement, the tree built from a mixed list of buffers and inverters had 0.63 mW less clock network power
than run F's single family at the tree stage (run T1), about 0.47 mW in proportion to run H's 13.06 mW, and 0.9 ns
less insertion delay. It also gave back part of run F's setup gain: 0.70 ns against 0.98 ns at the tree stage, with
hold unchanged at 0.10 ns (run record Trace of the register tree's insertion delay). It changes no logic, and the
testbench does not see it. Sign-off's clock, skew and slack checks judge it.

E. Data gating
~~~~~~~~~~~~~~

The logic draws nothing in P2, so operands are already still when the stream is idle. In P1 the estimator and
tracker, whose pipelines reload every cycle, spend 1.82 mW in logic, which bounds what isolation of their operands
could save, and the other units' logic follows work that the block must do. Isolation gates cost a gate level on
the operands, and like C they change nothing that the testbench can see except through a wrong value. Mutants of
them that change no output are replaced by sign-off, and any other survivor would need a test of its own.

F. Leakage
~~~~~~~~~~

Leakage is 0.10 mW at the typical corner, nearly all in the macros' views. The library has no slower, lower-leakage
variant of its cells to swap in, so there is nothing to recover.

What the changes could reach
----------------------------

.. list-table:: Estimated power at 80 MHz with the outline and pins unchanged (mW)
   :header-rows: 1

   * - Workload
     - Now
     - A to E, central estimate
     - A to E, bound
   * - Bench's workload (runs H and P1)
     - 125.1
     - about 79
     - about 75
   * - Stream idle (P2)
     - 108.5
     - about 60
     - about 58
   * - Back to back (P3)
     - 152.4
     - about 112
     - about 103

The central estimate sums A, B and C at the measured duty of runs D2 and D3, D and none of E, less the new gates'
own power. The bound takes B and C with their gates never open, the leaves that B and C share, and E at its bound.
Against the first form of this plan, which took the existing gates' duty, B and C together save 1.0 mW less in P1
and 4.6 mW less in P2, because fewer leaf drivers count, and 5.2 mW more in P3, because the enables are on far less
often than the existing gates. The savings overlap a little, since B and D
both act on the leaf level of the tree, and were not computed together. About 53 mW of the bench's 79 mW is the
limits' 50 mW and the SRAM edges of selected cycles.

A and C touch the RTL (the SRAM wrapper and the estimator and tracker), and A also the SRAM clock step. B and D
touch only the flow (synthesis and the tree's cell list). E touches the RTL. A and B hold nearly all of the saving,
and B needs synthesis to gate the enables that it now finds late or untimed under the project's constraints.
Outcome
-------

Release 1.2 made A to D. Sign-off's power on the bench's workload is 77.86 mW, against the central estimate of about
79 mW, with 52.83 mW for the macros and 8.16 mW for the clock network (run K, run record Release 1.2). The project's
own run with the stream idle gave 57.88 mW against the estimate of about 60 mW (run Q2); the own runs on the bench's
workload and back to back did not complete on release 1.2's netlist, so the split by share was not remade.
