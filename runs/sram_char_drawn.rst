SRAM read on the drawn netlist
==============================

Release 1.6 takes the SRAM views from the macro as its layout draws it. The netlist behind release 1.4's views, the
extracted netlist, carried each transistor's drain-side diffusion contact but tied the source side and the macro's
supply nets to ideal supplies. The drawn netlist keeps both: the periphery's supply nets with the resistance that
Magic extracts from the kit's layout, each transistor's source on its own node behind its diffusion contact, and
the array's rails. It is release 1.5's supply case (run record SRAM margin at ss: what the extracted netlist leaves
out, section 1), made the standard netlist. This record gives the read benches on it at ss 1.60 V 100 C, tt 1.80 V
25 C and ff 1.95 V -40 C, the table and views that come from them, and the period that the macro as drawn needs with
a 50% clock at each corner.

On the drawn netlist no corner reads within the 6.25 ns low phase of an 80 MHz clock. Port 0's read ends up to
12.56 ns after the falling edge at ss, 8.65 ns at tt and 6.75 ns at ff, against 9.07, 5.59 and 4.08 ns on the
extracted netlist, and the macro holds its word at least 9.98, 7.27 and 5.66 ns after the next rising edge (0.155 ns
of clock slew). It needs a
low phase of 10.06 ns at ss, 6.61 ns at tt and 5.01 ns at ff. With the margin basis of release 1.5, the
macro as drawn needs a 50% clock of at least 21.12 ns at ss, 13.88 ns at tt and 10.54 ns at ff, each read right once
at that period.

Netlist
-------

``make char-extract`` writes the drawn netlist (``build/char/netlist/drawn.sp``) after the extracted one, with
``char/margin/supply.py`` on the same extraction, and ``char/extract/check_devices.py`` finds the same 144,528
transistors in 21 sizes as in the kit's netlist. Its 56,513 supply resistors come from Magic's resistance file, and
only the 283 nodes on the kit's pin rings are ideal. The runs below read a copy of release 1.5's supply case
netlist; ``supply.py`` run again on the committed extraction gave the same netlist to the byte but for its first
comment line, which names the script.

Which part of it slows the macro is the subject of its own record: at tt at 80 MHz the supply nets' resistance alone
misreads, and the source contacts alone read right (run record The drawn contacts and the supply split at tt). The
kit's layout draws one 0.17 um contact on each source and drain strip of every generated transistor cell, up to the
7 um fingers of the word line drivers (same record, ``make char-contacts``).

Runs
----

``make char-read-drawn`` runs ``char/read/run.py --netlist drawn``: the read bench at each clock slew of the grid
(0.02, 0.05, 0.1, 0.155, 0.2 and 0.3 ns) and the pulse width searches at 0.155 ns, at every corner, and then the
collector. No corner reads within 6.25 ns, so each runs at a longer period, on which neither access (from the
falling edge) nor valid time (from the rising edge) depends as long as the read ends: 30 ns at ss, 22 ns at tt and
18 ns at ff. At ss ``dout`` holds a 1 up to 12.5 ns after the rising edge, so the ss read benches simulate 20 ns past
the last rising edge. The first ss reads, with the 12 ns of the extracted netlist, stopped with "dout0_9 did not fall
after rising edge 5" after about 2,560 s, and three that had not started were stopped; all six ran again with the
longer tail.

At most 14 ngspice ran at once, one thread each, queued through the lock files of one slot folder, pulse rounds
first; two ff reads ran outside the queue, as the fifteenth and sixteenth. A transient took 34 to 50 minutes at ss, 25 to 40 at tt
and 32 to 57 at ff, and 2.3 to 3.3 GB. ``char/read/run_times.py`` writes every transient with its outcome and
ngspice time to ``char/results/runs_drawn.csv``.

The pulse searches try several widths at once (``pulse_bench.py --parallel``). At ss they started from the margin
search's last passing and failing widths on the same netlist and decks (release 1.5's supply case at 30 ns) as known
bounds: one round of six widths for the high phase and one of two for the low phase. At tt and ff a first round of
five widths ran from the extracted netlist's failing width to ss's passing width on the drawn netlist. The low phases
then ran a second round of six inside the first round's bracket, to 0.089 ns at tt and 0.107 ns at ff; the search at
ff had started a third round for its last 7 ps, which was stopped unfinished and is not in the results. The high phases stopped after the first
round, with brackets of 0.78 and 0.65 ns, since the block's high phase is about 6 ns at both corners. Each second
round is a search of its own, started from the first round's bracket as known bounds, which is what the committed
configuration in ``run.py`` repeats in one search.

Results
-------

.. list-table:: Read figures by corner, 0.155 ns of clock slew, worst bit of each port over the loads of 2 to 28 fF (ns)
   :header-rows: 1

   * - Figure
     - ss, drawn
     - ss, extracted
     - tt, drawn
     - tt, extracted
     - ff, drawn
     - ff, extracted
   * - Access from the falling edge, port 0 / port 1
     - 12.56 / 11.02
     - 9.07 / 9.12
     - 8.65 / 7.40
     - 5.59 / 5.76
     - 6.75 / 6.38
     - 4.08 / 4.14
   * - ``dout`` rising slew, port 0 / port 1
     - 3.29 / 3.64
     - 1.74 / 2.33
     - 2.78 / 2.91
     - 1.34 / 1.64
     - 2.41 / 2.43
     - 1.11 / 1.28
   * - Valid time after the next rising edge, least, port 0 / port 1
     - 10.57 / 9.98
     - 5.54 / 5.19
     - 7.69 / 7.27
     - 3.19 / 3.05
     - 6.10 / 5.66
     - 2.20 / 2.15
   * - Least high phase (passing, failing width)
     - 4.988, 4.941
     - 3.047, 2.977
     - 4.325, 3.550
     - 2.016, 1.98
     - 3.350, 2.700
     - 1.450
   * - Least low phase (passing, failing width)
     - 10.056, 10.011
     - 8.406, 8.328
     - 6.607, 6.518
     - 4.891, 4.85
     - 5.014, 4.907
     - 3.394

The extracted columns are release 1.4's table (run record SRAM read on the extracted netlist). The drawn figures
are the table's from release 1.6 (``char/sram_timing.csv``, rows with netlist ``drawn``); every corner's read rows
come from its own corner, none scaled.

Both ends of the read move. In release 1.5's supply case at ss the sense enable of port 0 fired 12.50 ns after the
falling edge (8.83 ns on the extracted netlist) and the buffered clock rose 1.23 ns after the rising edge (0.69 ns)
(run record SRAM margin at ss, section 1), so the access grows by 3.5 ns on port 0 and the valid time by 5.0 ns.
Port 0's access grows with the load more than on the extracted netlist (10.50 to 12.56 ns over 2 to 28 fF at ss,
against 8.22 to 9.07 ns), which we did not look into. The ``dout`` edge is about twice as slow as on the extracted
netlist at every corner.

Period for a 50% clock
----------------------

``char/read/period.py`` takes each corner's least phases from the table, adds release 1.5's margin basis to each (5%
for the cells on both phases, and the bit line pair's coupling, which the drawn netlist still leaves out and which
lengthens the high phase by 9.19% at ss and shortens the low phase), rounds the larger up to 10 ps and gives it to
both phases. One read with every cycle at that split (``pulse_bench.py --high-phase --low-phase``, the joint check
of run record SRAM joint phase search at ss) confirms it. The margin's fractions were measured at ss and are taken
as they are at tt and ff.

.. list-table:: Period of a 50% clock that the macro as drawn needs (``char/results/period_drawn.csv``)
   :header-rows: 1

   * - Corner
     - Low phase with margin
     - High phase with margin
     - Period
     - Read at that period
   * - ss
     - 10.558
     - 5.696
     - 21.12 ns (47.3 MHz)
     - right; 114 of the 128 1s under 90% at their rising edge, the latest 3.34 ns after it (2,048 s)
   * - tt
     - 6.938
     - 4.939
     - 13.88 ns (72.0 MHz)
     - right; all 128 1s under 90% at their rising edge, the latest 2.38 ns after it (1,497 s)
   * - ff
     - 5.265
     - 3.825
     - 10.54 ns (94.9 MHz)
     - right; all 128 1s under 90% at their rising edge, the latest 2.09 ns after it (1,938 s)

Each read is right by the joint check's rule, which lets a 1 reach 90% of the supply up to half a period after its
rising edge; at all three periods some 1s reach it only after the edge, so the read data of the last read are not
whole at that edge. These periods are the macro's own, at its pins, with an ideal 50% clock. At ff the macro's
phases fit an 80 MHz clock; at ss and tt they do not. A top adds the block's duty distortion at the
pins and the read paths' setup through the block's capture registers (integration notes, Release 1.6).

On bad inputs the scripts stop and write nothing: ``period.py`` on release 1.5's table stopped with "has no drawn
pulse widths at ss", ``run_times.py`` on an empty build folder with "no bench logs", and the read bench on the drawn
netlist without its node map with "the drawn netlist needs its map (--map)".

What is left out
----------------

- The coupling between the two bit lines of a port, counted as to ground (+9.19% on the high phase at ss; in the
  period's margin), and the word line's poly and contacts (no effect at ss).
- The array's cells are the kit's schematic cells, with no contact resistance of their own; the array's rails are
  a bound from the kit's cell layout.
- The setup and hold rows come from the macro's input registers on their own netlist (the periphery netlist), as
  in release 1.3, not from the drawn netlist.
- The least phases were searched with the other phase long, at 0.155 ns of clock slew only; at tt and ff the low
  phases are bracketed within 0.11 ns and the high phases within 0.78 and 0.65 ns, and the views take the passing
  widths. The joint search (both phases short) ran only at ss on the extracted netlist.
- Sign-off's models check of the corner views was not run, since each arc would simulate the whole macro.
