SRAM margin at ss: what the extracted netlist leaves out
========================================================

On the extracted netlist the macro needs a low phase of 8.41 ns and a high phase of 3.05 ns at ss (run record SRAM
read on the extracted netlist). Release 1.5 weighed a clock shaper whose window at ss is open at a margin of 5% on
those figures and closes at 6.66% (run record Window of the rise-delaying SRAM clock shaper). The 5% is the same on-chip variation as the block's cells. Above it, the
architecture's section 80 MHz at ss after release 1.4 (row Margin) asks that each thing the extracted netlist
leaves out be put into the netlist where the layout gives it, or bounded by a measured case, and added to the 5%.
This record takes the list in the section What is left out of that run record, one item at a time, at ss.

Two items move the minimums far past the window. The periphery's supply resistance, which the assembly had
dropped, makes the macro need between 9.97 and 10.10 ns of low phase and between 4.75 and 5.08 ns of high phase
(searches stopped at 0.13 and 0.33 ns for time), up to 1.73 and 2.04 ns more than on the committed netlist. We took most
of it to be each transistor's single source contact; release 1.6 ran the two parts apart at tt and found the supply
nets' resistance to be the cause (run record The drawn contacts and the supply split at tt). The
coupling between the two bit lines of a port, which the ladder had counted as to ground, adds 0.28 ns to the high
phase. The word line's contacts and poly move neither phase, the columns do not differ, and the array's checks
leave the ladder on the safe side. With 5% for the cells, the margin comes to 25.7% on the low phase and 81.0% on the
high phase at the searches' passing widths, and to no less than 24.1% and 68.8% at their failing widths, against
a window that closes at 6.66%. The coupling alone takes the high phase to
14.2%.

Method
------

Each case is a variant of the extracted netlist (``char/margin/cases.py``, ``char/margin/supply.py``), written to
the build folder beside the committed netlist and hoisted onto the ss models as the read benches do. The pulse
width bench is the committed one (``char/read/pulse_bench.py``, with its decks, its warm-up of three reads at full
phases and its pass criteria), at ss 1.60 V 100 C and 0.155 ns of clock slew, with a 25 ns period.
``char/margin/search.py`` starts each search at the committed search's last passing and failing widths (low
8.40625 and 8.328125 ns, high 3.046875 and 2.9765625 ns), steps out of that bracket where a case moves the
minimum, and bisects to 0.05 ns or better. On the committed netlist a deck at those widths is the committed deck
itself, so the committed brackets were refined by one more transient in each phase (case ``base``). Each effect
below is a case's passing width less the refined passing width.

At most four ngspice processes ran at once, one thread each. All searches took turns at them through lock files in the
build folder, queued in the order they asked. A transient of the supply case took about 25 to 30 minutes, the
others 10 to 11 minutes, with other work on the machine.

.. list-table:: The cases
   :header-rows: 1

   * - Item
     - Case
     - What goes into the netlist
     - Layout's value or bound
   * - 1
     - ``supply``
     - The periphery's supply nets with the extraction's 56,513 resistors, the macro's pin rings ideal, and the
       array's rails as resistors
     - the layout's value for the periphery, a bound for the array's rails
   * - 2
     - ``wordline_poly``
     - One contact stack and the poly to each word line gate in every cell
     - a bound (the poly's second path through the next cell's contact is left out)
   * - 3
     - ``coupling``
     - Each port's two bit lines coupled to each other along the ladder, the rest of each line's coupling to other
       bit lines doubled to ground
     - the layout's value for the pair, a bound for the rest
   * - 4
     - none
     - The layout gives every column the same line figures, so no case was run
     -
   * - 5
     - none
     - Port 1's lines compared with Magic's extraction of the column strip
     - a check of the ladder
   * - 6
     - none
     - The kit's bit cells extracted and compared with their schematic
     - a check of the cells

.. list-table:: Minimum phases at ss (ns, passing and failing width, and effect against the committed netlist)
   :header-rows: 1

   * - Case
     - Low phase
     - Effect
     - High phase
     - Effect
   * - committed netlist (``base``, 25 ns)
     - 8.367, 8.328
     -
     - 3.047, 3.012
     -
   * - committed netlist (``base``, 30 ns)
     - 8.367, 8.328
     -
     - not run
     -
   * - 1 ``supply`` (30 ns)
     - 10.100, 9.967
     - +1.733 (+20.7%)
     - 5.083, 4.750
     - +2.036 (+66.8%)
   * - 2 ``wordline_poly``
     - 8.367, 8.328
     - 0
     - 3.047, 3.012
     - 0
   * - 3 ``coupling``
     - 8.008, 7.968
     - -0.359 (-4.3%)
     - 3.327, 3.287
     - +0.280 (+9.2%)

Each effect is the case's passing width less the committed netlist's at the same period, as a fraction of the
committed minimum. The ``supply`` brackets are 0.13 and 0.33 ns wide, not 0.05 ns, because a transient of that
case took about half an hour and the time box ended the searches; its effects are therefore upper ends, and the
true ones lie up to the bracket's width lower. The committed netlist's low phase has the same bracket at 30 ns as at
25 ns, and the supply case's high phase is taken against the committed search at 25 ns, which was not repeated at
30 ns.

1. Supply resistance
--------------------

The periphery was extracted flat with resistance on every net, supplies included, and the assembly tied each
supply node to one ideal node. The supply resistors cannot be taken from the netlist that Magic writes, because
it names every labelled node of a supply net (each cell's ``vdd`` and ``gnd`` pins) after the net and so joins
them all. ``char/margin/supply.py`` therefore rebuilds both supply nets from the resistance file
(``periphery.res.ext``), where each node keeps its own name and position: 39,197 nodes and 56,513 resistors, one
connected net for each supply. The nodes that lie on the kit LEF's pin rings (met3 and met4, 236 on ``vccd1`` and
47 on ``vssd1``) are tied to the ideal supplies, since the block's straps join the rings. Every transistor keeps
its source and drain on its own supply node. Its body stays on the ideal supply, because a well carries no current
once settled, while through the well resistance in the supply nets (their largest resistors reach 11 Mohm) it
could take microseconds to charge from the transient's initial conditions. A first netlist had the bodies on the
supply nets and the array's rails lumped; its low search failed at a warm-up read as the later one did, and it was
set aside for that reason (section Runs).

The array was extracted apart from its supplies. Its cells draw from one node per supply, joined to the
periphery cells beside the array through the rails' resistance from the kit's cell layout: vdd is one metal1 line
0.18 um wide down each column, 1.37 ohm a cell, and gnd runs along each row on metal2, 0.60 ohm a cell. For a
cell in the middle row that is 0.67 ohm for vdd and 3.3 ohm for gnd in all, which bounds any row. The rails also
join the periphery across the array, so each row's gnd (39.6 ohm) joins the two ports' word line drivers of that
row and each column's vdd (178 ohm) the two ports' precharge cells. The metal1 gnd lines down the column edges are
left out, which only raises the figures.

.. list-table:: Resistance from the pin rings to each region's supply pins (ohm, ``supply_resistance.py``)
   :header-rows: 1

   * - Region
     - ``vccd1``
     - ``vssd1``
   * - Word line driver of row 127, port 0
     - 24.0
     - 48.5
   * - Word line driver of row 0, port 1
     - 27.8
     - 49.2
   * - Word line drivers, port 0
     - 23.7 to 29.3
     - 48.3 to 52.6
   * - Word line drivers, port 1
     - 27.0 to 29.9
     - 48.7 to 52.6
   * - Control logic, port 0
     - 16.5
     - 17.4
   * - Control logic, port 1
     - 12.6
     - 7.9
   * - Precharge, port 0
     - 19.9 to 21.6
     - none
   * - Precharge, port 1
     - 16.9 to 21.5
     - none
   * - Sense amplifiers, port 0
     - 33.6
     - 66.7
   * - Sense amplifiers, port 1
     - 15.5
     - 62.7
   * - Array cells, through the rails
     - 18.5
     - 51.7

These figures run to the cells' supply pins. Behind each pin the extraction also gives every transistor its
source contact and diffusion. The macro's transistors (``*mos_m*_w*`` in the kit's layout) have one diffusion
contact on each source and drain strip, whatever the finger's width, from 0.36 to 7 um. The 7 um PMOS of each
word line driver therefore has one p+ diffusion contact on its source and one on its drain, 585 ohm each by the
kit's figure (Magic's ``sky130A.tech``), and the extracted netlist already carried the drain side's 590 ohm. The
source side had been tied to the ideal supply with the rest of the supply net, so the committed netlist counted
such resistance on the drain side of a transistor only.

With the supply nets in, the macro is much slower at ss. At the committed widths and the 25 ns period the
search stopped at its first trial: a warm-up read at the full 12.5 ns low phase did not deliver its word
(``dout0_0`` at 1.253 V for a 1 at rising edge 2, where 90% is 1.44 V). In that transient the sense enable of port
0 fires 12.50 ns after the falling edge (8.83 ns on the committed netlist) and port 1's 12.72 ns (9.50 ns),
``wl_en`` of port 0 rises 3.57 ns after it (1.84 ns), and the buffered clock rises 1.23 ns after the rising edge
(0.69 ns). The supply case's searches therefore ran at a 30 ns period, whose 15 ns phases leave the warm-up
reads room, with two to four widths side by side in each round, since one transient took 25 to 30 minutes.

In the searches at 30 ns the low phase passes at 10.1 ns and fails at 9.967 ns, and the high phase passes at
5.083 ns and fails at 4.75 ns, where the second read after the short precharge still returns the first read's word
on both ports. Both brackets are wider than 0.05 ns (section Results).

The rails and the source contacts were not run apart. The rails reach the regions through 8 to 67 ohm, while
each source strip of a PMOS has 585 ohm of contact, so we expect most of the slowing to come from the contacts,
which the committed netlist already carried on the drain side. A case with the source contacts and diffusion
shorted, the rails alone, would settle the split. Whether one 0.17 um contact on a 7 um finger is what the kit
meant is a question about the kit's layout, and the case takes the layout as drawn. Release 1.6 ran that split
at tt, and it went the other way: with the rails alone the macro misreads at 80 MHz, with the contacts alone it
reads right (run record The drawn contacts and the supply split at tt).

2. Word line contacts and poly
------------------------------

The word line is a metal2 strap 0.24 um wide, and in each cell it drops through one via1, metal1, one mcon and
local interconnect to one poly contact, from which the poly, 0.14 to 0.15 um wide, runs past the gate on the BR
line's side, the PMOS gate in the middle of the cell and the gate on the BL line's side. From the kit's cell
layout and the kit's figures (poly 48.2 ohm a square, poly contact 152 ohm, mcon 9.3 ohm, via1 4.5 ohm, local
interconnect 12.8 ohm a square) the stack is 169 ohm, and the poly adds 149, 362 and 260 ohm in turn, so the far
gate sits 941 ohm from the strap. The poly also continues into the next cell and reaches the far gate from that
cell's contact, which the case leaves out, so it overstates the resistance. The data and replica cells have the
same metal and poly shapes (``_1`` and ``_replica_1`` variants). The dummy cells differ and were given the same
figures.

Both phases came out as on the committed netlist: the low phase passes at 8.367 and fails at 8.328 ns, the high
phase passes at 3.047 and fails at 3.012 ns. A gate of about 0.3 fF behind 941 ohm has a time constant of
0.3 ps, so no effect was expected.

3. Coupling between bit lines
-----------------------------

``char/margin/coupling.py`` splits each bit line's capacitance in the column strip's extraction by what it couples
to. A port's two lines run side by side 0.18 um apart, and their coupling to each other is most of their coupling.

.. list-table:: Bit line capacitance of an inner column (fF over 130 cells, column strip)
   :header-rows: 1

   * - Line
     - Total
     - To ground and supplies
     - To the other line of the port
     - To other bit lines
     - To word lines
   * - ``bl_0``
     - 87.3
     - 35.5
     - 28.23
     - 3.77
     - 19.7
   * - ``br_0``
     - 102.8
     - 38.8
     - 28.23
     - 4.57
     - 31.2
   * - ``bl_1``
     - 129.3
     - 61.8
     - 29.73
     - 7.37
     - 30.3
   * - ``br_1``
     - 90.3
     - 26.5
     - 29.73
     - 1.77
     - 32.3

The ladder counted all of it as to ground. During a read the line that falls drags its partner down, because the
partner floats at the precharge level until its cell's access transistor clamps it about a threshold below the
supply. The ``coupling`` case puts the pair's coupling into the ladder as capacitors between the two lines at every
position, each line's capacitance to ground less the same amount, so the benches' own switching decides the rest.
Each line's coupling to other bit lines (other port, other columns) stays to ground and is doubled, as for a
neighbour switching the other way, which bounds it. Coupling to the word lines stays to ground: only the read row's
line moves, and it carries 1/128 of it.

The pair's coupling lengthens the high phase and shortens the low phase. At the end of a read the partner line
of each pair sits about 0.4 V under the supply (``bl_0`` of columns 0 and 1 at 1.18 V against 1.57 V on the
committed netlist, ``br_1`` at 1.27 V against 1.56 V), so the precharge has both lines of the pair to restore, and
at 3.047 ns a 0 of port 1's second read came out as a 1. The high phase passes at 3.327 ns and fails at
3.287 ns, 0.28 ns more than on the committed netlist. The low phase passes down to 8.008 ns and fails at 7.968 ns, 0.36 ns shorter than on the committed netlist. What sets it is the
same on both netlists: port 1's slowest 1 of the first read must reach 90% of the supply before the precharge takes
``dout`` back. On the committed netlist its peak goes from 1.425 to 1.523 V between 8.328 and 8.367 ns, while with
the coupling it goes only from 1.434 to 1.442 V between 7.968 and 8.008 ns and passes by 2 mV. That minimum
rests on a flat curve, and the sum takes no credit for it.

4. Per-column line figures
--------------------------

The array's 8,192 data cells are one cell master (``sky130_fd_bd_sram__openram_dp_cell_1``) at one pitch, in
columns that alternate in orientation, with no strap or tap columns between them. The replica columns at both
edges use a cell (``_replica_1``) whose metal and poly shapes are the same. The edge strips
(``char/margin/edge_strips.tcl``) take the row caps, the replica column and the first data columns at each end
of the array, and their whole lines have the same capacitance as the middle strip's to 0.1 fF: 87.3 or 87.4,
102.8, 129.2 or 129.3 and 90.3 fF, with 28.23 and 29.73 fF between the lines of a pair, in the replica columns,
in data columns 0 and 1 and in data columns 62 and 63 alike. The line resistance is the same metal1 shape in
every cell. The columns therefore do not differ, and no case was run. Only the strips' cut ends differ (83.8 and
67.1 fF on lines that lose a neighbour at the strip's edge), which is the strip and not the array.

The strip boxes in ``strips.tcl`` and ``edge_strips.tcl`` are given to Magic in lambda (0.01 um). The committed
``strips.tcl`` calls its box values internal units of 0.005 um, but its column strip's line names lie between
196 and 209 um, which fits lambda. The strip's figures are unaffected.

5. Port 1 and the word lines against Magic's extraction
-------------------------------------------------------

``char/margin/strip_port1.py`` reads the column strip as ``char/extract/strip_check.py`` does for port 0, turned
round: the bottom data cell of port 1's line ``a_40462_687`` (the 90.3 fF ``br_1``), word line driven by an ideal
ramp, lines measured at the top, where port 1's sense amplifiers sit, at tt. The ladder's read is
``fold_check.py --driver-ohm 0``, which reads port 1's farthest row the same way.

.. list-table:: Port 1's split, bottom data cell, tt (ns after the word line's ramp)
   :header-rows: 1

   * - Split (mV)
     - Column strip
     - Ladder column
     - Ladder slower by
   * - 50
     - 0.142
     - 0.178
     - 25%
   * - 100
     - 0.210
     - 0.269
     - 28%
   * - 200
     - 0.346
     - 0.453
     - 31%

The ladder is slower than Magic's strip on port 1 too, and by more than on port 0 (9 to 13%). Part of that may
be the schematic cell's second tap transistor on each port 1 line (section 6), which hangs 130 more off
transistors on the line than the layout does.

The word lines were not compared. ``extresist`` gives no resistance to a net of gates, since it finds no drive
point on it (the committed row strip), and ``extresist box metal2`` with the box on the strap's end stopped Magic
8.3.629 with a segmentation fault. The ladder's word line is the strap's metal2 (1.625 ohm a cell, 107 ohm end to
end) with the row strip's own capacitance (93 and 106 fF) and its 132 gates, whose Elmore delay end to end is
about 8 ps, so an error of a third in either figure moves the far gate by about 3 ps. Case 2 puts in the resistance
between the strap and the gates.

6. Layout against the kit's schematic
-------------------------------------

``char/extract/check_devices.py`` counts the assembled netlist's transistors by device, width and length against
the kit's netlist. For the periphery, whose transistors come from the layout, that compares layout with
schematic by size and count, but not by connection. For the array it proves nothing about the layout, since the
assembly places the kit's schematic cells.

``char/margin/cell_lvs.tcl`` extracts the three cells that the array uses from the kit's layout, and Netgen
(``sky130A_setup.tcl``) compares each with its schematic cell. The data and replica cells have the same 16
transistors with the same sizes and connections, except one tap transistor (gate and source on ``gnd``,
length 0.08 um) whose drain in the layout is a diffusion stub at the cell's edge and in the schematic is a port 1
bit line. In the array that stub meets the next row's cell, and the column strip's extraction shows 130 tap
transistors on each port 1 line, one for each row, where the schematic cells put two. The dummy cell differs
in the same way, and its layout has ``bl0`` and ``br0`` the other way round from its schematic. Both lines of its
port 0 carry the same kind of transistor, so the swap changes no load.

What remains unchecked: a comparison of the whole array with the kit's array netlist (only cells and strips were
compared), the storage nodes' junctions, which the layout gives (about 0.03 um2 per transistor) and the
schematic cells lack, and the periphery's connections, which no check here compares with the kit's schematic.
The extra tap transistor makes port 1's lines heavier in the ladder than in the layout, which is on the safe side.

Margin
------

The margin on each phase is the cells' 5% and each case that lengthens the phase, as a fraction of the
committed minimum. A case that shortens a phase counts as nothing.

.. list-table:: Margin at ss
   :header-rows: 1

   * - Part
     - Low phase
     - High phase
     - Layout's value or bound
   * - Cells' on-chip variation
     - 5.0%
     - 5.0%
     -
   * - 1 Supply resistance
     - 20.7%
     - 66.8%
     - the layout's value for the periphery (an upper end, bracket 0.13 and 0.33 ns), a bound for the array's rails
   * - 2 Word line contacts and poly
     - 0
     - 0
     - a bound
   * - 3 Coupling between bit lines
     - 0 (it shortens the phase by 4.3%)
     - 9.2%
     - the layout's value for the pair, a bound for the rest
   * - 4 Per-column figures
     - 0
     - 0
     - the layout's value, no difference
   * - 5 Port 1 and word lines against Magic
     - 0
     - 0
     - the ladder is slower than Magic's strip on port 1; word lines not compared, about 3 ps at most
   * - 6 Layout against schematic
     - 0
     - 0
     - the schematic cells load port 1's lines more than the layout; array and periphery connections unchecked
   * - Sum
     - 25.7%
     - 81.0%
     -

At the searches' failing widths the sums are 24.1% and 68.8%. The cases were measured one at a time and not
together, so the sum assumes that their effects add. The window
of the shaper closes at a margin of 6.66% on both phases, so it is closed on both, by the
supply case alone and, on the high phase, by the coupling alone (14.2%). Without the supply case's source
contacts the rails might leave a much smaller part, which a rails-only case would measure; the coupling's part
on the high phase does not depend on it.

The supply case at tt and ff
----------------------------

The margin cases ran at ss. To see whether the supply case's slowing reaches the corners that the block closes at
80 MHz, the pulse bench judged single splits on the supply case's netlist with the tt models (every cycle at the
given phases, 0.155 ns of clock slew, ``char/read/pulse_bench.py --corner tt --high-phase H --low-phase L``), beside
the committed netlist at the worst macro pin's phases at tt in release 1.5's layout (about 6.73 ns high and
5.77 ns low). One ngspice thread each, three at once.

.. list-table:: Splits judged at tt_025C_1v80 (ns)
   :header-rows: 1

   * - Netlist
     - High, low (period)
     - Verdict
     - Run time
   * - committed
     - 6.73, 5.77 (12.5)
     - right; 94 ones under 90% at their rising edge, the latest 0.21 ns after it
     - 514 s
   * - supply case
     - 6.73, 5.77 (12.5)
     - wrong
     - 1,068 s
   * - supply case
     - 6.25, 6.25 (12.5)
     - wrong; 12 ones under 90% at their rising edge, the latest 1.74 ns after it
     - 1,054 s
   * - supply case
     - 7.5, 7.5 (15)
     - right; 128 ones under 90% at their rising edge, the latest 1.61 ns after it
     - 1,355 s
   * - supply case
     - 9.0, 9.0 (18)
     - right; 13 ones under 90% at their rising edge, the latest 0.006 ns after it
     - 1,515 s

With the supplies' resistance and the source contacts as the layout draws them, the macro misreads at tt at 80 MHz
with the 50% clock, and reads right at 15 ns. The case is a bound, since the rails and the source contacts were not
run apart, but the contacts are drawn so: the kit's ``pmos_m1_w7_000_sli_dli_da_p`` layout (the word line driver's PMOS, one 7 um finger), for one, has a single
0.17 um diffusion contact in the middle of each 7 um strip.

At ff the supply case read right at 80 MHz with the 50% clock (6.25 and 6.25 ns, 2,030 s), with every one of the
128 ones under 90% of the supply at its rising edge, the latest 0.82 ns after it, which the pass criterion counts as
late but right. No other split was run at ff.

Runs
----

Every trial of every search is a row of ``char/results/margin_ss.csv`` (deck, outcome, run time), written by
``char/margin/collect.py`` from the searches' trial log in the build folder. The searches ran as

``python3 char/margin/search.py --case CASE --pulse low|high --netlist-file CASE_flat.spice --devices
devices_CASE_ss.spice --map MAP --work DIR --trials trials.csv --slots DIR --jobs 4``

with the case netlists from ``cases.py --case wordline_poly|coupling`` and ``supply.py``, each hoisted with
``char/common/hoist_models.py``.

.. list-table:: Runs (run time is one transient's wall time with other work on the machine)
   :header-rows: 1

   * - Run
     - Trials
     - Run time
     - Result
   * - ``base`` low and high
     - one each (8.367 and 3.012 ns), the committed trials taken as known
     - 676 and 669 s
     - low passes 8.367, high fails 3.012
   * - ``base`` low, 30 ns
     - two (8.367 and 8.328 ns)
     - 736 and 834 s
     - passes 8.367, fails 8.328
   * - ``wordline_poly`` low and high
     - three each
     - 587 to 669 s
     - as on the committed netlist
   * - ``coupling`` low
     - eight
     - 644 to 688 s
     - passes 8.008, fails 7.968
   * - ``coupling`` high
     - seven
     - 611 to 669 s
     - passes 3.327, fails 3.287
   * - ``supply`` low, bodies on the supply nets, rails lumped, 25 ns
     - one
     - 25 min
     - failed: ``dout0_0`` at 1.394 V for a 1 at rising edge 2 (read 1), a warm-up read
   * - ``supply`` high, bodies on the supply nets, rails lumped, 25 ns
     - one
     - stopped after 22 min
     - stopped, the wells being the cause of the low search's failure
   * - ``supply`` low, 25 ns
     - two at once (8.406 and 8.906 ns)
     - 28 min
     - failed: ``dout0_0`` at 1.253 V for a 1 at rising edge 2 (read 1), a warm-up read
   * - ``supply`` high, 25 ns
     - two at once
     - stopped after 17 and 8 min
     - stopped, since their warm-up reads have the same 12.5 ns low phase
   * - ``supply`` low, 30 ns
     - rounds side by side: 11.75, 12.25 (12.75 and 13.25 stopped once they could only pass); 10.9 (11.1, 11.3 and 11.5 stopped); 10.1 and 10.5; 9.3 and 9.7; 9.833 and 9.967
     - 1,660 to 1,785 s
     - passes 10.1, fails 9.967
   * - ``supply`` high, 30 ns
     - rounds side by side: 3.25 and 3.75; 4.75 and 5.75; 5.083 and 5.417; 4.861 stopped for time
     - 1,550 to 1,738 s
     - passes 5.083, fails 4.75
   * - ``strip_port1.py``
     - strip, then ladder, tt
     - 63 and 19 s
     - ladder 25 to 31% slower
   * - ``supply_resistance.py``
     - 776 transfer functions in one ngspice run, on the case's resistors
     - a few minutes
     - table in section 1
   * - ``edge_strips.tcl``, ``coupling.py``
     - Magic, two strips
     - about 6 s each
     - section 4
   * - ``cell_lvs.tcl``, Netgen
     - three cells
     - seconds
     - section 6
   * - ``extresist box metal2`` on the row strip
     - one
     - seconds
     - failed: Magic stopped with a segmentation fault

``supply_resistance.py`` on the committed netlist, which has no supply nodes, stopped with "no node for word line
driver of row 127, port 0" and ran no ngspice, and ``cases.py --case coupling,strap`` stopped with "unknown case
'strap'". ``collect.py`` on a trial log without the ``base`` searches stopped with "no refined low phase search on
the committed netlist" and wrote nothing. A first supply netlist took its supply resistors from Magic's SPICE netlist, where all labelled supply
nodes are one node, and was rebuilt from the resistance file before any run.
