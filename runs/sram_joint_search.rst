SRAM joint phase search at ss
=============================

Release 1.4 found the macro's minimum phases at ss on the extracted netlist one at a time: a low phase of 8.41 ns
with every high phase 12.5 ns long, and a high phase of 3.05 ns with every low phase 12.5 ns long (run record SRAM
read on the extracted netlist). The rise-delaying shaper of the architecture's section 80 MHz at ss after release
1.4 would give the macro both short phases in every cycle, which neither search measured (design review, R50).
This record covers the joint runs at ss: one phase searched with the other fixed, splits of 12.5 ns and of the
periods that put 5% and 10% on both phases, and a comparison of the kit's two 256x32 dual-port netlists (R51).

No split of 12.5 ns reads right at ss, and none of 11.905 or 11.364 ns does. The joint boundary lies above the
single-phase minimums on both sides. The nearest right split found is a high phase of 3.2 ns with a low phase of
9.4 ns (12.6 ns). At low phases of 8.4 to 9.0 ns the macro needs a high phase of about 4.3 ns, against 3.05 ns
alone, and a high phase of 3.0 ns reads wrong at any low phase up to 12.5 ns. Every wrong bit was a 0 that
followed a 1. Port 1 fails first, because a short high phase lets its sense enable fire early in the next read.

Method
------

The read bench and the pulse bench now give every cycle, warm-up included, the same high and low phase
(``--high-phase``, ``--low-phase``, described in SRAM characterization, section Joint phases). Each trial is the pulse
bench's transient: three warm-up reads and two measured ones on both ports, port 0 on rows 127 and 126 and port 1
on rows 0 and 1, with a column change and every bit turning over at each read, 0.155 ns of clock slew and the load
grid's four loads on groups of eight bits. Every read after the first is judged as the cut read of the
single-phase searches was. Each 1 must reach 90% of the supply within half a period after its rising edge, and
each 0 must stay under 10% in the last 0.5 ns before it. A 1 under 90% at its rising edge is counted as late but
passes. That is the read test of R44, and at the single-phase minimum low of 8.41 ns every one of the 32 1s of the
cut read was late, the latest 1.76 ns after the edge.

The joint rule gives the same verdict as the single-phase rule on release 1.4's waveforms (ss at 6.0, 3.047 and
2.906 ns high, 8.406 and 8.328 ns low).

All runs used the extracted netlist of release 1.4 (``extracted.sp``, MD5 ``1a4e55afb44b42d288553933891e9497``)
with its ss models hoisted by ``char/common/hoist_models.py``. The hoisted netlist and models came out byte for
byte equal to release 1.4's. Every transient ran on one ngspice 45 thread, at most seven at once, in 423 to 652 s.

Both phases scaled
------------------

With 5% on both phases at once, the period is 12.5/1.05 = 11.905 ns. At 10% it is 11.364 ns. Each split below
ran once, every cycle alike.

.. list-table:: Splits at the scaled periods (ns)
   :header-rows: 1

   * - Period
     - High
     - Low
     - Outcome
     - Wrong bits, port 0 / 1
   * - 11.905
     - 2.9
     - 9.005
     - wrong
     - 0 / 64
   * - 11.905
     - 3.0
     - 8.905
     - wrong
     - 0 / 64
   * - 11.905
     - 3.1
     - 8.805
     - wrong
     - 0 / 64
   * - 11.905
     - 3.2
     - 8.705
     - wrong
     - 0 / 64
   * - 11.905
     - 3.3
     - 8.605
     - wrong
     - 0 / 64
   * - 11.364
     - 2.9
     - 8.464
     - wrong
     - 32 / 64
   * - 11.364
     - 3.1
     - 8.264
     - wrong
     - 32 / 64
   * - 11.364
     - 3.3
     - 8.064
     - wrong
     - 32 / 64

No split reads right with 5% on both phases. On port 1, every 0 that followed a 1 (16 bits in each of four
reads) was still high at its rising edge. At 11.364 ns port 0 also failed on 32 of its 64 0s after a 1, which were
still coming down in the last 0.5 ns before the edge. No 1 failed.

Joint boundary
--------------

Each search starts at the split of 12.5 ns as its passing bound. Where that split read wrong, a wider search took
it as the failing bound and bisected up to 6.5 ns high or 12.5 ns low. The resolution is 0.05 ns.

.. list-table:: Splits of 12.5 ns, every cycle alike (ns)
   :header-rows: 1

   * - High
     - Low
     - Wrong bits, port 0 / 1
   * - 3.0
     - 9.5
     - 0 / 64
   * - 3.05
     - 9.45
     - 0 / 64
   * - 3.1
     - 9.4
     - 0 / 64
   * - 3.15
     - 9.35
     - 0 / 19
   * - 3.2
     - 9.3
     - 0 / 15
   * - 3.5
     - 9.0
     - 0 / 32
   * - 3.7
     - 8.8
     - 0 / 32
   * - 3.9
     - 8.6
     - 0 / 48
   * - 4.1
     - 8.4
     - 0 / 49

Every split of 12.5 ns that was tried reads wrong, each on port 1 alone. The first trial of every search was one
of these splits, and three more were run between the high phases of 3.0 and 3.2 ns, where the boundary below has
its corner.

.. list-table:: Joint boundary at ss (ns)
   :header-rows: 1

   * - Fixed phase
     - Searched phase, passes
     - Fails
     - Period at the passing width
   * - low 8.4
     - high 4.288
     - 4.250
     - 12.69
   * - low 8.6
     - high 4.306
     - 4.266
     - 12.91
   * - low 8.8
     - high 4.269
     - 4.225
     - 13.07
   * - low 9.0
     - high 4.250
     - 4.203
     - 13.25
   * - low 9.3
     - high 3.664
     - 3.638
     - 12.96
   * - high 3.0
     - none up to low 12.5
     - 12.5
     - none
   * - high 3.2
     - low 9.400
     - 9.350
     - 12.60
   * - high 3.5
     - low 9.328
     - 9.301
     - 12.83

For comparison, release 1.4's single-phase searches passed a low phase of 8.406 ns with every other phase 12.5 ns
long, and a high phase of 3.047 ns with every other phase 12.5 ns long.

The boundary has two parts. With a high phase of about 4.3 ns or more, the low phase can come down to 8.4 ns,
the single-phase minimum. Below that, the low phase must stay at about 9.3 to 9.4 ns, down to a high phase of
3.2 ns. A high phase of 3.0 ns reads wrong even with 12.5 ns of low phase in every cycle, and 3.05 and 3.1 ns read
wrong at 9.45 and 9.4 ns, so the joint minimum high lies between 3.1 and 3.2 ns, above the single-phase 3.05 ns.
The smallest period on the boundary is 12.60 ns (3.2 ns high, 9.4 ns low), and the split of 12.5 ns next to it
(3.1 ns high, 9.4 ns low) loses every 0 after a 1 on port 1. The rise-delaying shaper therefore has no window at
ss on this netlist, before any margin. With 5% on both phases, the split at 3.2 and 9.4 ns would need a period
of about 13.2 ns, which was not run.

At the passing widths of the high searches the latest 1 reached 90% of the supply 1.16 ns after its rising edge
at 8.4 ns low and just before it at 9.3 ns low (``latest_one_after_edge_ns`` in the results). The read test has
to cover that.

Why port 1 fails
----------------

Every wrong bit in these runs was a 0 that followed a 1. A 0 leaves ``dout`` low only once the sense amplifier has
turned over from the 1 that it held. In every trial that port 1 failed, its sense enable fired twice in one low
phase, about 2.6 ns after the falling edge and again at its usual time, 8.2 to 9.5 ns after it. The sense enable is
the AND of the delay chain's output, which rises a chain delay after the replica bit line discharges, and the low
phase's gated clock. After a read the precharge restores the replica bit line, whose control-side node crosses 50%
about 3.3 ns after the rising edge on port 1, and the chain's output falls a chain delay later. The early pulses
ended, as that output fell, 7.1 to 7.6 ns after the rising edge. A falling edge that comes sooner opens the gated
clock while the chain's output is still high, and the early pulse latches the sense amplifier before its bit lines
have split, on the side that it held. The second sense enable must then turn the latch over, and the 0 arrives late
or not at all.

.. list-table:: Port 1 at a low phase of 8.6 ns (ns after the falling edge)
   :header-rows: 1

   * - High
     - Early sense enable
     - Sense enable
     - Wrong bits
   * - 3.9
     - 2.61 to 3.66
     - 8.97
     - 48
   * - 4.266
     - 2.66 to 2.96
     - 9.12
     - 3
   * - 4.306
     - 2.71 to 2.81
     - 9.17
     - 0
   * - 4.388
     - none
     - 9.17
     - 0
   * - 6.5
     - none
     - 9.52
     - 0

The longer the high phase, the shorter the early pulse, and at about 4.3 ns it is gone. That is the upper part of
the boundary. With a shorter high phase the pulse stays, and the read is right only if the second sense enable
turns the latch over in time for the 0 to settle before the rising edge. At a high phase of 3.2 ns the slowest 0s
(the 28 fF bits) came under 10% of the supply 8.86 ns after the falling edge, so the low phase must be at least
about 9.36 ns to leave the last 0.5 ns clear. That is the lower part, and the search found 9.40 ns. At a high
phase of 3.1 ns or less the second sense enable did not turn the latch over at all, and port 1's 0s stood at the
supply at the rising edge, even after a 12.5 ns low phase at 3.0 ns high. A short high phase also
leaves the replica bit line partly restored when the next read starts (at 3.1 ns high its control-side node
crossed 50% only 0.27 ns after the falling edge), so the usual sense enable of port 1 came as early as 8.2 ns,
against 9.5 ns after a long high phase, with less split on the bit lines.

Port 0 showed the early pulse only at high phases of 3.5 ns or less. It failed only at 11.364 ns, with high
phases of 2.9 to 3.3 ns and low phases of 8.06 to 8.46 ns, and read right everywhere else.

Release 1.4's single-phase searches had the same early pulse. At their passing high phase of 3.047 ns it came on
both ports, and at 3.75 ns on port 1. Those reads came out right because each cut high phase was followed by a
12.5 ns low phase, which is the case that R50 said the searches did not cover.

Pattern bench
-------------

The pattern bench at the best split of 11.905 ns was to follow the searches. No split of 11.905 ns read right, so
it was not run. Its own rule, each 1 above 90% of the supply for the last 0.5 ns before the capturing edge, would
also fail the nearest right split of 12.6 ns, whose latest 1 reached 90% only 0.25 ns before that edge.

The other 256x32 macro
----------------------

``char/compare_macros.py`` reads the kit's SPICE netlists of ``sky130_sram_1kbyte_1rw1r_32x256_8`` (the
block's macro, A below) and ``sram_1rw1r_32_256_8_sky130`` (B) and counts every block's transistors through its
hierarchy by device, width and length. Blocks are matched by subcircuit name, and where the two netlists named a
cell differently by its role (A's ``sky130_fd_bd_sram__openram_sense_amp`` and ``column_mux`` are B's ``sense_amp``
and ``single_level_column_mux``).

.. list-table:: The two 256x32 dual-port netlists
   :header-rows: 1

   * - Block
     - A (the block's macro)
     - B
   * - Delay chain
     - 9 stages of fanout 4, 45 inverters of 1.12/0.36 um
     - the same
   * - Sense amplifier, precharge, write driver, input register
     - 9, 3, 16 and 22 transistors
     - the same
   * - Data array
     - 128 rows of 64 columns, 8,192 cells
     - the same
   * - Column multiplexer
     - 2:1 on each port, NMOS 2.88 um
     - 2:1, NMOS 3.0 um
   * - Bit cell
     - the same 10 working transistors, with four 0.21/0.08 um NMOS on port 1's bit lines (gate and other side on
       ground) and two 0.14/0.08 um PMOS on the storage nodes, gated by the word lines
     - the same 10, with two 0.21/0.08 um NMOS on port 1's bit lines (both sides on the line) and the two PMOS
       under another model name
   * - Row decoder
     - 2:4, 2:4 and 3:8 predecoders and 3-input AND gates, 1,150 transistors
     - the same; A also defines a 4:16 predecoder that no cell uses
   * - Word line driver
     - 6 transistors
     - the same
   * - Control logic, both ports
     - the same gates
     - drivers 4 to 15 times narrower
   * - Drain and source areas
     - on no transistor
     - on 78 of the 173 transistor lines of its subcircuits, none of them the bit cell's
   * - Transistors in all
     - 144,528
     - 126,738

The control drivers differ most. In A, NMOS and PMOS width in all, against B: the clock buffer 117.6 and
122.2 um against 7.7 and 9.9 um, the ``wl_en`` driver 72.2 and 74.8 um against 7.1 and 9.4 um, the ``s_en``
driver 38.2 and 39.4 um against 4.2 and 5.4 um, and the ``p_en_bar`` driver 30.9 and 35.6 um against 4.4 and
6.2 um. The replica timing (delay chain), the sense amplifier, the precharge and the array that they drive are
the same, so B's word lines, sense enable and precharge can only switch more slowly. B therefore reads no faster,
as the architecture says. This is read from the netlists and not simulated. The architecture's list
of differences (R51) needs two corrections: the predecoders that either macro uses are the same, and the control
drivers and the bit cell's small devices differ as well.

Only the SPICE netlists were compared. The kit also holds B's layout, LEF and Liberty views, which were not read,
and B was not extracted or simulated.

Runs
----

Every run went through ``char/read/joint.py``, which hoists the models, runs the pulse bench (the read bench for
the ``read-split`` runs) with one ngspice thread per process and collects the results. The bench commands, with the
build folder as ``$(BUILD)``, stand in ``char/results/read_joint_ss.csv`` beside every trial's phases, outcome, run
time, each port's wrong bits and sense enable rises. The run time of a search is the sum of its transients. Other
SPICE work ran on the machine throughout.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Transients
     - Run time (s)
     - Outcome
   * - ``scaled-11.905-high2.9`` to ``-high3.3`` (5 runs)
     - 1 each
     - 423 to 428
     - wrong
   * - ``scaled-11.364-high2.9``, ``-high3.1``, ``-high3.3``
     - 1 each
     - 438 to 451
     - wrong
   * - ``joint-high-low8.4``, ``8.6``, ``8.8``, ``9.0``, ``9.3``
     - 1 each
     - 430 to 480
     - wrong at the passing bound (the split of 12.5 ns)
   * - ``joint-low-high3.0``, ``3.2``, ``3.5``
     - 1 each
     - 424 to 465
     - wrong at the passing bound
   * - ``joint-high-low8.4-wide``
     - 8
     - 3,977
     - passes 4.2875, fails 4.2500
   * - ``joint-high-low8.6-wide``
     - 8
     - 3,970
     - passes 4.3062, fails 4.2656
   * - ``joint-high-low8.8-wide``
     - 8
     - 3,976
     - passes 4.2688, fails 4.2250
   * - ``joint-high-low9.0-wide``
     - 8
     - 4,074
     - passes 4.2500, fails 4.2031
   * - ``joint-high-low9.3-wide``
     - 9
     - 4,536
     - passes 3.6641, fails 3.6383
   * - ``joint-low-high3.0-wide``
     - 1
     - 545
     - wrong at the passing bound, low 12.5
   * - ``joint-low-high3.2-wide``
     - 8
     - 4,078
     - passes 9.4000, fails 9.3500
   * - ``joint-low-high3.5-wide``
     - 9
     - 4,598
     - passes 9.3281, fails 9.3008
   * - ``split-12.5-high3.05``, ``-high3.1``, ``-high3.15``
     - 1 each
     - 468 to 475
     - wrong
   * - ``read-split-high3.2-low9.4`` (read bench)
     - 1
     - 504
     - failed: "dout0_0 rose to 1.603 V reading 0 in read 4"
   * - ``read-split-high6.5-low10.5`` (read bench)
     - 1
     - 603
     - failed: "dout0_8 rose to 0.308 V reading 0 in read 4"
   * - ``read-split-high9.0-low10.5`` (read bench)
     - 1
     - 652
     - 32 figures in ``char/results/read_joint_split_ss.csv``

In all, 81 transients took 39,989 s. A wider search takes the first search's failing split as its failing
bound, so each of them ran that split again, and every repeat gave the same wrong bits. The splits at 3.2/9.3 ns
and 3.5/9.0 ns also ran in two searches each, with the same result.

The read bench asks every 0 to stay under 10% from its falling edge to the next rising edge. At ss a 1 leaves
``dout`` only 5.2 to 6.5 ns after the next rising edge (valid time) and takes up to 3 ns more to fall, so the 1s
of the read before were still on ``dout`` when the short high phases ended, and both runs stopped on that rule.
At 9.0 ns high and 10.5 ns low it passed, and its figures lie within 0.07 ns of the 25 ns run of release 1.4
(access 0.003 to 0.044 ns longer, valid time 0.058 to 0.067 ns shorter).

Checks
------

Without the new options the benches write the same decks and results as before. With ngspice replaced by a
stand-in that compares each deck with release 1.4's deck of the same name and hands back that run's waveform,
the pulse bench's ss searches at 25 ns (high and low) and its tt searches gave decks equal to release 1.4's but
for the work folder, and rows equal to the committed ones in ``char/results/read_extracted_ss.csv`` and
``read_extracted_tt.csv``. The read bench at ss, 0.155 ns and 25 ns gave the same deck, the same per-bit file and
the committed 32 rows. The stand-in stopped on a deck that differed: first on the work folder itself, before it
was allowed for, and then on release 1.4's tt read deck, which was written before the bench's tail grew from 8 to
12 ns. That tt read was therefore not compared.

The joint rule, applied to release 1.4's ss waveforms with their own schedules, gave the verdicts of the
single-phase rule at 6.0, 3.047 and 2.906 ns high and at 8.406 and 8.328 ns low.

The benches stopped with an error and wrote nothing on a high phase without a low phase, on ``--period`` together
with both phases, on ``--pulse high`` with a fixed high phase, on joint phases without ``--pulse`` and only one
phase, and on no ``--pulse`` and no phases. ``char/compare_macros.py`` stopped on a folder without the
netlists and on a copy of B whose delay chain was renamed ("no subcircuit delay_chain for the delay chain").

A first version of the runner's collection looped on a sense enable crossing that fell between two samples and
was stopped; the sense enable rises are now read sample by sample.

Not done
--------

- Only ss was run. The joint boundary at tt and ff, where the shaper's delay would be shorter, is not measured.
- The searches stopped at 0.05 ns. Between low phases of 9.0 and 9.3 ns and between high phases of 3.1 and
  3.2 ns the boundary was not refined further.
- Only the read bench's pattern was run: two rows per port, alternating words, 0.155 ns of clock slew. The pattern
  bench at a scaled split was not run, since no split of 11.905 ns read right (see Pattern bench).
- The figures rest on the extracted netlist and carry its left-outs (supply resistance inside the macro, coupling
  in the array, one figure for every column's lines, word line poly and contacts, layout against the schematic).
  They are estimates.
- The margin that the architecture asks for (5% or more) was not applied to the boundary, and the shaper's window
  per pin was not computed, since no split of 12.5 ns reads right without margin.
- The other macro's layout, LEF and Liberty views were not compared, and it was not simulated.
