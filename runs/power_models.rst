Kit flop models in the power runs
=================================

The power runs of the run record Power baseline of release 1.1 simulate the final netlist in Verilator. With the
kit's functional models of every cell, run P1 stalled at the first midamble, so the power top names our own models
of the scan flops with an asynchronous reset or set (``sdfrtp``, ``sdfstp``, 764 cells). This record finds which of
the two was at fault, the power top's stimulus and reset timing or the kit's models as Verilator builds them. We
keep our own models, because the fault follows the kit's models with the stimulus made clean.

Suspects
--------

The power top drives the stream from the testbench's source with nonblocking assignments on the rising edge of
``clk``, and writes ``CONFIG`` on the falling edge of ``pclk``. It released ``rst_n`` and ``presetn`` with a
blocking assignment on a rising edge of ``clk`` (after ``clk_wait(4)``), which is a race at the reset synchronizer.
Every clock pin of the netlist hangs on a buffer tree eleven levels deep, with no delay in the models
(``-DFUNCTIONAL -DUNIT_DELAY=``).

The kit's flops are a multiplexer primitive and a flop primitive (``udp_dff$P``, ``udp_dff$PR``, ``udp_dff$PS`` in
``primitives.v``). Verilator 5.046 turns each flop primitive into processes with blocking assignments. We read
this from its syntax tree (``--json-only``) of a one-cell bench:

.. list-table:: The flop primitives as Verilator builds them
   :header-rows: 1

   * - Primitive
     - Processes
   * - ``udp_dff$P`` (``sdfxtp``)
     - ``@(edge CLK) if (D && CLK) Q = 1`` and ``@(edge CLK) if (!D && CLK) Q = 0``
   * - ``udp_dff$PR`` (``sdfrtp``)
     - the same two, the first also gated by ``!RESET``, and a combinational ``always if (RESET) Q = 0``

So the output of a flop with a reset is written by clocked processes and by a combinational one, always with
blocking assignments. Whether another flop's clocked process reads its old or its new value on the same edge is
left to the order in which Verilator places the processes, since no nonblocking update separates them. Our own
models are ``always @(posedge CLK or negedge RESET_B)`` with nonblocking assignments, like the flops that sign-off
builds from the Liberty.

Small benches
-------------

We built one-cell and few-cell benches in Verilator with the kit's models and ours side by side: an ``sdfxtp``
feeding ``sdfxtp``, ``sdfrtp`` and ``sdfstp``; the same behind separate clock buffers; a two-flop ring of each kind;
a clock gate (``sdlclkp_4``) in front; stimulus with nonblocking assignments on the rising edge; the netlist's own
two-flop reset synchronizer with its two eleven-level clock paths, its tie cell and reset buffers; and ``rst_n``
released on the rising edge and in the low phase. In every one the kit's cells and ours loaded the same value on the
same edge. The early capture therefore needs the netlist's size, where Verilator splits and orders its processes
differently, and we could not show it on one cell.

Two copies of the netlist
-------------------------

``scripts/power/model_compare.py`` writes two copies of a final netlist, one with the kit's models and one with
ours, and a power top that drives both from the same stimulus and compares all 9,732 scan flops at every falling
edge of ``clk``. The first copy stays ``dut``, so the top's sink checks its output tones. The plusarg
``+release_at_fall`` ends both resets in the low phase of ``clk`` instead of on the rising edge. We built it on
release 1.0's final netlist (run I's base layout) with the kit's ``primitives.v`` and cell models, our two models and
the SRAM model, with the options of ``activity.sh`` and ``--timing``, and ran the back to back workload.

.. code-block:: text

    DIFF edge 6 t=75000 rst_n=1 in_ready=1/0 sdfrtp_2 u_input.ready_q$_DFF_PP0_ kit=1 own=0
    DIFF edge 6 t=75000 rst_n=1 in_ready=1/0 sdfrtp_1 u_control.configured$_DFF_PP0_ kit=1 own=0
    ...
    DIFF edge 35 t=438000 rst_n=1 in_ready=1/1 sdfrtp_4 u_phase_tracker.u_cordic.state[1]$_DFFE_PP0P_ kit=1 own=0
    DIFF edge 36 t=450000 rst_n=1 in_ready=1/1 sdfrtp_1 u_phase_tracker.u_cordic.busy$_DFFE_PP0P_ kit=0 own=1

With ``rst_n`` released in the low phase, the kit's copy leaves reset one edge before ours (edge 6 against 7):
the second flop of the core's reset synchronizer, an ``sdfrtp`` on clock leaf 234, takes the value that the first,
on leaf 235, loads on the same edge. That is one stage of a two-stage synchronizer lost, with clean stimulus. From
edge 9 to edge 34 every flop agrees again. With the stream running, at edge 35 the phase tracker's CORDIC state
flop, an ``sdfrtp_4``, moves one edge ahead in the kit's copy while every other flop still agrees. From there the tracker
runs ahead, and the kit's copy stalls at input line 1,919, the 15th tone of the first midamble, as it did in the
first power run and with the reset released on the rising edge:

.. code-block:: text

    POWER RUN FAIL (run limit of 400000 cycles reached at input line 1919, output tone 0 of 17680)

.. list-table:: Runs of the two copies, back to back workload
   :header-rows: 1

   * - Reset release
     - First flop ahead in the kit's copy
     - Kit's copy
   * - rising edge of ``clk`` (the power top as it was)
     - edge 5, reset synchronizer
     - stalls at input line 1,919
   * - low phase of ``clk``
     - edge 6, reset synchronizer; edge 35, CORDIC state
     - stalls at input line 1,919

The cause is therefore in the kit's models as Verilator builds them, not in the power top, and ``activity.sh``
keeps naming our own models for the 764 cells. The flops without reset share the blocking assignments, but in
these runs none of them was the first to move ahead. The release of the resets on a rising edge in the power top is a race
of its own at the synchronizer, although it is not this fault, and moving it would shift P1 to P3 by one cycle of
reset. We left the top and the power table as they are.

Other gate-level runs
---------------------

.. list-table:: How each run drives the netlist
   :header-rows: 1

   * - Run
     - Simulator and cell models
     - Stimulus
     - Release 1.0's final netlist
   * - Sign-off's gatesim
     - Verilator, with flops and latches that sign-off builds from the Liberty as nonblocking processes (read in
       run I's gatesim build folder); the kit's Verilog models are not read
     - the locked testbench
     - 44 runs of BENCH PASS in run I's sign-off output
   * - Scan shift (``check-scan-shift``)
     - the simulator, event driven and four-state, with the kit's models
     - ``scan_in`` set after each falling edge, ``scan_out`` sampled 1 ns before the rising edge, resets held off
     - SCAN PASS, eight chains, 256 bits each, no mismatch
   * - Four-state after reset (``check-xprop``)
     - as above
     - resets released in the low phase
     - XPROP PASS, seed 1, 400 core and 250 APB cycles, no unknown output

None of them uses the kit's models in Verilator, so none meets this fault. We ran the scan shift and four-state
checks ourselves on run I's base layout and netlist, the scan shift on its DEF for the chains.

Not done
--------

The early capture was not reduced to one cell or a short netlist, and we did not look inside Verilator's ordering
for the reason that these flops and not others are placed after their readers. The runs of the two copies print
only the first 60 differing flops. ``make power-report`` was not run again, since the models and the
top are unchanged. The four-state check ran with one seed only.


Release 1.2's final netlist
---------------------------

On release 1.2's final netlist (the gated layout) the bench and back to back runs stall at the first midamble with
our own models of every flop and clock gate, as with the kit's models, while the idle run passes. The power top
itself is sound: built on release 1.2's RTL with the kit's SRAM and clock gate models, it passes the bench workload
(118,029 cycles, all 17,680 output tones compared). The fault is therefore in the simulation of the netlist, and we
ruled out the following in turn, each on the bench workload.

.. list-table:: Runs of release 1.2's final netlist, bench workload
   :header-rows: 1

   * - Models changed against the power top's
     - What it showed
     - Result
   * - SRAM model that takes every input as it stood 1 ps before the clock edge, with a count of edges at which
       an input had already changed
     - no input of any of the ten macros changed at its own clock edge
     - stalls at input line 1,920
   * - as above, and clock gates whose latch takes the enable as it stood 1 ps earlier, with a count of edges at
       which the old latch differed
     - no clock gate differed
     - stalls at input line 1,920
   * - as above, and our three flop models with a 1 ps clock-to-output delay, so that no clock edge, however late
       Verilator places it, sees data loaded on the same edge
     - ordering between flops on clock paths of different depth is not the cause
     - stalls at input line 1,920
   * - none; the 19 cell types that are new in release 1.2 (``xor3``, ``xnor3``, ``dlygate4sd1`` and others)
       driven through every input combination against their Liberty functions
     - all 240 combinations agree
     - not a netlist run
   * - RTL and netlist side by side on the same stimulus, compared every cycle
     - see below
     - netlist stalls

The side by side run puts the first difference at cycle 5,480, the first read request of the held block
(``u_data_buffer.request_enable[0]`` stays low in the netlist). Both copies have used the data buffer's four read
credits there, and the RTL issues the next request because the interpolator pops a word. In the netlist the four
words are read, captured and queued with the same data, slot and ``resid_ok`` as in the RTL, so the data buffer
offers a valid word, but the interpolator never takes it. The stall is therefore downstream of the data buffer, in
the interpolator's side of the first held symbol (the hand-off queue from the estimator or the estimate store's
reads), and not in the SRAM model, the clock gate latch or the order in which flops load.

Not done
--------

The interpolator's state was not compared, so the register that first differs is not yet known, and no fix was
made. Since the stall survives race-free flops, clock gates and SRAMs, it is not the delta-cycle ordering of
zero-delay simulation, and the next step is to compare the interpolator and the estimator's hand-off queue in the
side by side run. The power top, the models and ``make power-report`` are unchanged, and no power
table of release 1.2 was made. Release 1.1's netlist was not run again.


The cause, and the four-state power runs
----------------------------------------

The power step now simulates the final netlist in the event-driven, four-state simulator of the scan shift and x
propagation checks, with the kit's models of every cell. On release 1.2's netlist all three runs pass there, P1 and
P3 with all 17,680 output tones equal to the model's, so the netlist is not suspect. Release 1.2's power table from
these runs is in the run record Own power runs of release 1.2. The power top now ends both resets a quarter period
after a rising edge of ``clk``, so the two-copy comparison no longer needs its plusarg for that.

We then ran the power top on the bench workload in both simulators, the cycle-based build as ``activity.sh`` had
made it (our models of the flops and clock gates), and wrote all 9,732 scan flops at every falling edge of ``clk``
for 7,000 edges. From the first falling edge on, with the core still in reset, 25 flops with an asynchronous set
differ, and no other flop differs before them (the three other set flops differ at the first edge alone).
``scripts/power/flop_trace.py`` writes that top and compares two of its traces:

.. code-block:: text

   python3 scripts/power/flop_trace.py top build/full/results/sky130hd/lugworm/base/6_final.v build/flop_trace
   python3 scripts/power/flop_trace.py compare build/flop_trace cycle_based.txt four_state.txt 1

.. list-table:: Flops with an asynchronous set, during reset
   :header-rows: 1

   * - Flops
     - Clock
     - Cycle-based
     - Four-state
   * - 25 that load on an enable (``$_DFFE_PP1P_``), among them ``u_interpolator.issue_symbol[0]``,
       ``u_phase_tracker.polarity[6:0]``, four bits of ``u_control.settings`` and the interpolator's and register
       file's copies of the configuration
     - behind an inferred clock gate, closed in reset (``issue_symbol[0]`` on ``clockgate$_6``)
     - 0
     - 1
   * - 3 without an enable (``u_combiner.advance``, ``u_apb_regs.event_free``, ``u_apb_regs.snapshot_free``)
     - ungated
     - 1
     - 1

In two states every variable starts at 0, so the reset synchronizers' outputs, which drive ``SET_B``, are low from
time zero and never fall. Our set flop model (``always @(posedge CLK or negedge SET_B)``) then takes its 1 only at
a clock edge during reset. In release 1.1 every set flop had an ungated clock and took it at the first edge, while
release 1.2 put the 25 that load on an enable behind inferred clock gates, so they leave reset at 0. In four states
the same nets start unknown, and their fall to 0 sets the flops, as the cell's level-sensitive set does in silicon.

.. list-table:: The cycle-based build on the bench workload, with the power top's new reset release
   :header-rows: 1

   * - Cell models
     - Start state
     - Flops against the four-state run, 7,000 edges
     - P1
   * - ours for flops and clock gates
     - 0
     - the 25 set flops differ from the first edge
     - stalls at input line 1,920
   * - ours for flops and clock gates
     - 1 (``+verilator+rand+reset+1``)
     - all equal
     - passes, 17,680 tones
   * - the kit's for every cell
     - 0
     - all equal
     - passes, 17,680 tones
   * - the kit's for every cell
     - 1
     - all equal
     - passes, 17,680 tones

Started at 1, the synchronizers' outputs fall when the reset is asserted and set the flops. The kit's set flop
primitive (``udp_dff$PS``) has a level entry for the set, which the cycle-based build turns into a combinational
process as it does for the reset (table above), so it is right from either start. The stall was therefore our set
flop model's start in two states, and not the netlist. With the resets released in the low phase, the kit's models
in the cycle-based build also loaded the reset synchronizers on the same edges as the four-state run. A run started
at 0 counts its falling edges of ``clk`` from one later, since ``clk`` then has no falling edge at time zero, and we
aligned the edges for these comparisons.

The two-copy comparison and the duty simulation of the power plan (``scripts/power/duty``) use set flop models of the
same form in the cycle-based simulator, so on a netlist with gated set flops they start from the same wrong state.
