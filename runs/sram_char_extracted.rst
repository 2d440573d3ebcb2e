SRAM read on the extracted netlist
==================================

Release 1.3 timed the read of ``sky130_sram_1kbyte_1rw1r_32x256_8`` on the wired netlist, the kit's schematic
with only the bitcells' wire added, and scaled its ss rows from tt (run record SRAM read-path characterization).
This record covers a netlist extracted from the kit's layout with resistance and capacitance on the read path,
and the read benches on it at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C. It gives the figures that
the decision in the architecture's section SRAM read at ss (after release 1.3) needs. The decision is not made
here, and ``char/sram_timing.csv`` and the views are unchanged. The method is in the characterization
folder's README (section Extracted netlist).

The extracted read is much slower than the wired one at every corner. At tt the sense enable of port 0 fires
5.43 ns after the falling edge (wired 3.73 ns) and the read only just fits the 6.25 ns low phase. At ss it
fires 8.84 ns after the falling edge (port 1 9.50 ns), so no ss read completes at 80 MHz, and the ss figures
come from a 25 ns period.

Netlist
-------

``make char-extract`` runs Magic 8.3.629 with the kit's ``sky130A.magicrc`` on a copy of the kit's ``mag/``
layout in the build folder.

==========================================================  ==============================================
Step                                                        Run time
==========================================================  ==============================================
Periphery flat, capacitance, then ``extresist`` (one run)   359 s, 272 MB
Column strip (3 columns, 130 rows) with ``extresist``       17 s
Row strip (3 rows, 66 columns)                              3 s
Strip figures, assembly, device check, model hoisting       about 10 s
==========================================================  ==============================================

The periphery comes out with all 7,768 transistors, 93,096 resistors and 6.48 pF of wire (3.79 pF to the
substrate and the supplies, 2.69 pF of coupling between signal nets). Release 1.3's capacitance-only
hierarchical extraction of the whole macro took 50 minutes, and its name mapping and negative capacitors were
left open. Here the periphery is flat, so every node carries the layout's instance path, and the array's pins
are named by the cut ends of its lines. Magic's resistive netlist had two faults that the assembly works
around. It gave a node that splits a long wire the capacitance from the net's start to it and the start the
negative sum (``s_en`` of port 0 carried -0.56 pF at its start), and it put each net's whole capacitance,
coupling included, on its nodes while writing the coupling capacitors as well, 13.2 pF against 6.5 pF in all.
The first assembly, with that double load, put ``s_en`` of port 0 at 6.24 ns after the falling edge at tt, and
its reads failed. The capacitance now comes from the extraction without resistance, shared over each net's
nodes by wire length.

The kit's schematic has neither wire nor junctions in the periphery. The heaviest nets of port 0 in the
extraction without resistance (wire only, gates and junctions not counted):

==========================  ==============
Net                         Wire (fF)
==========================  ==============
``clk_buf0``                239
``wl_en0``                  105
``s_en0``                   99
``p_en_bar0``               85
``rbl_bl0`` (control)       19
each delay chain stage      6.7 to 7.0
==========================  ==============

Each stage of the delay chain between the replica bit line and ``s_en`` drives five small inverters, and
every transistor now has its drain and source junctions as well.

Check against the kit's netlist
-------------------------------

``char/extract/check_devices.py`` counted 144,528 transistors in 21 sizes (device, width and length, the folded
cells by their multiplier) in both the assembled netlist and the kit's, with no size differing. On a copy with
one ``pfet_01v8`` removed it stopped with "device check failed: 1 sizes differ" after "w=0.55 l=0.15: kit 614,
assembled 613". The read at tt
on the assembled netlist returned the right word on every bit in all five reads of both ports, each at the
row farthest from its sense amplifiers and with a column change at every read. The array's pins therefore
meet the right periphery nodes.

Folded against whole array
--------------------------

The benches keep data rows 0, 1, 126 and 127 whole and fold the other 124 rows of each column into four cells.
A read of the macro with all 128 rows whole reached 12.9 ns of simulated time in 48 minutes, so a bench would
have taken about four and a half hours, and it was stopped. ``char/extract/fold_check.py`` compares the two
arrays on one column with both replica columns instead. After a precharge, both ports open their farthest row
through 1 kohm, and the time from the word line's start to a split of 50, 100 and 200 mV between the bit lines
at the sense amplifier's end is measured at tt.

======  ==========  ==========  ===========  ================
Port    Split (mV)  Whole (ns)  Folded (ns)  Difference (ps)
======  ==========  ==========  ===========  ================
0       50          0.1757      0.1748       -0.9
0       100         0.2588      0.2580       -0.9
0       200         0.4264      0.4256       -0.9
1       50          0.1848      0.1840       -0.8
1       100         0.2760      0.2751       -0.8
1       200         0.4598      0.4589       -0.9
======  ==========  ==========  ===========  ================

The folded column splits at most 0.9 ps sooner. The word lines of the read rows are ladders in both, and the
replica columns and dummy rows are whole in both, so the folding does not enter them. The "whole" column here
is the ladder model with every cell in place, not Magic's extraction of the whole array. With an ideal source
at the word line's end instead of 1 kohm the differences were the same (0.8 to 0.9 ps).

Ladder against the column strip
-------------------------------

``char/extract/strip_check.py`` reads the top data row of the column strip on Magic's resistive extraction,
with the strip's own transistors and their junctions, after writing the row through its bit lines (an initial
condition on a storage node drains into the extracted junctions that start at zero). The same read on the
ladder column, with the kit's cells, comes from ``fold_check.py --driver-ohm 0``. Both drive the word line
from an ideal ramp at tt, and both measure port 0's lines at the sense amplifier's end.

==========  =====================  =====================
Split (mV)  Column strip (ns)      Ladder column (ns)
==========  =====================  =====================
50          0.150                  0.170
100         0.228                  0.253
200         0.386                  0.421
==========  =====================  =====================

The ladder splits the lines 9 to 13% (20 to 35 ps) later than the extraction, so the array model errs on the
slow side. The strip's word line is three cells long against the ladder's 66, and the strip's cells carry
their layout's junctions, which the kit's schematic cells lack. Port 1's lines were not compared.

Benches
-------

Both ports read two addresses by turns, with a column change at every read and each bit alternating between 1
and 0. Three warm-up reads come before the two that are measured, and every read after the first must hold
its word at the next rising edge. On the extracted netlist port 0 reads rows 127 and 126 and port 1 rows 0 and
1, the rows farthest from each port's sense amplifiers, and the far ends of the word lines carry bit 31
(port 0) and bit 0 (port 1). The pulse searches run the same warm-up at full phases before the cut phase.

The warm-up changes the wired netlist's figures at tt by little. With it, access at 0.155 ns of clock slew
grows by 4 to 11 ps and the valid time by 90 to 150 ps. On the wired netlist at ss (20 ns period) the warm-up
does not cure the misread: port 0's read 1 came out as all zeros, and port 1 read all ones in every read.
That is the pattern bench's subject, and the extracted netlist read right at ss (section Results).

Every bench stops with an error and writes no rows on an ngspice error, a missing crossing or an unknown
corner. A read bench on a copy of the extracted netlist cut off after 2 MB stopped with "ngspice exit 1"
(ngspice: "Mismatch of .subckt ... .ends statements") and wrote no result file, and ``--corner sf`` stopped
with "unknown corner 'sf', expected one of ss, tt, ff". The ss read at 80 MHz stopped with "dout0_0 at
-0.001 V for a 1 at rising edge 2 (read 1)", and the first ss read at 25 ns with "dout0_25 did not fall after
rising edge 5", since its deck ended 8 ns after the last edge. Decks now end 12 ns after it.
``collect.py --basis extracted --output`` to the build folder wrote 2,004 rows from the three extracted result
files and the input benches' files, and ``collect.py`` without it still writes the committed table byte for
byte. ``collect.py --basis extracted`` with the ff results still missing stopped with "extracted read results for
ss, tt and unextracted ones for no corner, expected each of ss, tt, ff once" and wrote nothing.

Results
-------

All figures are at 0.155 ns of clock slew, the layout's, with the slowest of eight bits for access and slew and
the fastest for the valid time. Access is the last 50% crossing of ``dout`` before the next rising edge,
measured from the falling edge. ``s_en`` is the 50% crossing of the sense enable at the control logic's pin.
The ss figures come from a 25 ns period, since at 80 MHz ``s_en`` had not fired by the next rising edge and
every read of both ports returned zeros. Access and valid time are taken from the edges, so the period does
not enter them once the read finishes.

.. list-table:: Figures for the decision (ns)
   :header-rows: 1

   * - Corner
     - Period
     - Minimum high (passes, fails)
     - Minimum low (passes, fails)
     - Access 2 fF, ``dout0`` / ``dout1``
     - Access 20 fF, ``dout0`` / ``dout1``
     - Valid, 2 fF, ``dout0`` / ``dout1``
     - ``dout`` slew 10-90%, 2 and 20 fF
     - ``s_en`` after the fall, port 0 / 1
   * - ss
     - 25
     - 3.047, 2.977
     - 8.406, 8.328
     - 8.224 / 7.892
     - 9.020 / 8.733
     - 5.544 / 5.191
     - 1.39 to 2.32
     - 8.84 / 9.50
   * - tt
     - 12.5
     - 2.016, 1.938
     - 4.891, 4.813
     - 5.477 / 4.830
     - 5.559 / 5.723
     - 3.190 / 3.051
     - 1.31 to 1.64
     - 5.43 / 5.65
   * - ff
     - 12.5
     - 1.450, 1.400
     - 3.394, 3.338
     - 4.010 / 4.068
     - 4.060 / 4.114
     - 2.200 / 2.153
     - 1.06 to 1.26
     - 3.95 / 4.03

The searches start from the bounds in ``char/read/run.py`` and stop when the passing and failing widths are
within 0.1 ns. Both ports share the searched clock, so each width holds for both. A high phase fails when
the precharge is cut before the bit lines are back, and a low phase when the next rising edge takes ``dout``
back before the most loaded bits reach 90%. The minimum low is shorter than the access at 20 fF at every
corner (ss 8.41 against 8.73 to 9.02 ns, tt 4.89 against 5.56 to 5.72 ns, ff 3.39 against 4.06 to 4.11 ns), as
in release 1.3 (design review, R44). The read goes on after the rising edge until the precharge reaches the
sense amplifier, and at tt ``p_en_bar`` falls 1.18 ns after that edge. At 2 fF the bit line alone carries
``dout1`` past 50% before ``s_en`` fires, so its access can be shorter than the minimum low (tt 4.83, ss 7.89 ns).

``dout`` starts to rise with its bit line, through the sense amplifier's open pass gates, long before ``s_en``
fires, and the latch finishes the edge. The 10-90% slew therefore spans most of the bit line's discharge and
is 1.1 to 2.3 ns, against 0.09 to 0.78 ns on the wired netlist. At tt ``dout1`` at 2 fF crosses 50% 0.8 ns
before ``s_en`` fires.

The reads also ran at 0.02 and 0.3 ns of clock slew. From 0.02 to 0.3 ns the access grows by 0.06 to 0.08 ns
at every corner and load, and the valid time by up to 0.09 ns. The shortest valid time of the grid is
2.138 ns, ``dout1`` at ff, 2 fF and 0.02 ns.

.. list-table:: Access at 2 and 20 fF against clock slew (ns)
   :header-rows: 1

   * - Corner
     - Clock slew (ns)
     - ``dout0`` 2 fF
     - ``dout0`` 20 fF
     - ``dout1`` 2 fF
     - ``dout1`` 20 fF
   * - ss
     - 0.02 / 0.3
     - 8.186 / 8.261
     - 8.980 / 9.056
     - 7.849 / 7.928
     - 8.690 / 8.770
   * - tt
     - 0.02 / 0.3
     - 5.435 / 5.502
     - 5.527 / 5.594
     - 4.796 / 4.867
     - 5.683 / 5.754
   * - ff
     - 0.02 / 0.3
     - 3.982 / 4.041
     - 4.031 / 4.089
     - 4.047 / 4.101
     - 4.094 / 4.149

Extracted against wired and scaled
----------------------------------

.. list-table:: Extracted against release 1.3's rows (ns, 0.155 ns of clock slew)
   :header-rows: 1

   * - Figure
     - ss extracted
     - ss scaled
     - tt extracted
     - tt wired
     - ff extracted
     - ff wired
   * - Access ``dout0``, 2 fF
     - 8.224
     - 6.419
     - 5.477
     - 3.796
     - 4.010
     - 2.658
   * - Access ``dout0``, 20 fF
     - 9.020
     - 6.558
     - 5.559
     - 3.878
     - 4.060
     - 2.730
   * - Access ``dout1``, 2 fF
     - 7.892
     - 6.696
     - 4.830
     - 3.960
     - 4.068
     - 2.776
   * - Access ``dout1``, 20 fF
     - 8.733
     - 6.823
     - 5.723
     - 4.035
     - 4.114
     - 2.846
   * - Valid ``dout0``, 2 fF
     - 5.544
     - 4.437
     - 3.190
     - 2.624
     - 2.200
     - 1.791
   * - Valid ``dout1``, 2 fF
     - 5.191
     - 4.227
     - 3.051
     - 2.500
     - 2.153
     - 1.700
   * - Slew ``dout0``, 20 fF
     - 1.712
     - 0.425
     - 1.314
     - 0.251
     - 1.086
     - 0.456
   * - Minimum high
     - 3.047
     - 3.044
     - 2.016
     - 1.80
     - 1.450
     - 1.20
   * - Minimum low
     - 8.406
     - 5.750
     - 4.891
     - 3.40
     - 3.394
     - 2.375
   * - ``s_en0`` after the fall
     - 8.84
     - not measured
     - 5.43
     - 3.73
     - 3.95
     - not saved

The wired tt and ff rows are release 1.3's, measured without warm-up. With it the wired tt access grows by 4
to 11 ps and the valid time by 90 to 150 ps. The scaled ss rows are the wired tt rows times 1.69. On the
extracted netlist the ss access is 1.50 to 1.63 times the tt access, ``s_en`` 1.63 times and the valid time
1.70 to 1.74 times.

Where the extracted read loses its time, port 0 at tt (ns after the falling edge):

======================  ==========  ==========================  ==========================
Event (50%)             Wired       Extracted, no resistance    Extracted
======================  ==========  ==========================  ==========================
``clk_buf0`` falls      0.323       0.390                       0.487
``wl_en0`` rises        0.857       1.066                       1.287
``rbl_bl0`` falls       1.869       2.235                       2.593
``s_en0`` rises         3.730       4.983                       5.426
``p_en_bar0`` falls     7.011       7.204                       7.434
======================  ==========  ==========================  ==========================

The middle column is the same netlist with the periphery's resistors left out (capacitance and junctions
kept). Capacitance and junctions add 1.25 ns to ``s_en``, most of it between the replica bit line and
``s_en`` (the delay chain), and the periphery's resistance another 0.44 ns. Access without resistance was
5.05 to 5.41 ns.

Release 1.3's port 0 misread
----------------------------

On the extracted netlist at ss (25 ns) every read of both ports was right, each after a column change, with
three warm-up reads before. The node between the NMOS column multiplexer and the sense amplifier of bit 1,
which release 1.3 saw back at only 1.03 V, was again back at only about 1.0 V at the falling edge on the side
that the last read pulled down (the other side at 1.60 V), and the reads resolved all the same. At 80 MHz no
ss read completes. The pattern bench settles the misread. These benches do not cover writes, reads after
writes or unselected cycles.

Runs
----

Every bench ran with one ngspice thread, at most six at a time, through ``char/read/run.py`` or its bench
command, on the extracted netlist with the corner's hoisted models. Run time is the bench's wall time with other
work on the machine, and a pulse search's is the sum of its transients. The ss and ff pulse bounds were set from
the reads at 0.155 ns.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Corner
     - Command
     - Run time
     - Figures (ns)
   * - read-ff-0.02
     - ff
     - ``read_bench.py --corner ff --clock-slew 0.02``
     - 1153 s
     - access 3.98 to 4.12, valid 2.14 to 2.36
   * - read-ff-0.155
     - ff
     - ``read_bench.py --corner ff --clock-slew 0.155``
     - 1051 s
     - access 4.01 to 4.14, valid 2.15 to 2.39
   * - read-ff-0.3
     - ff
     - ``read_bench.py --corner ff --clock-slew 0.3``
     - 1034 s
     - access 4.04 to 4.17, valid 2.15 to 2.39
   * - read-ss-0.02-25ns
     - ss
     - ``read_bench.py --corner ss --clock-slew 0.02 --period 25``
     - 812 s
     - access 7.85 to 9.07, valid 5.15 to 6.48
   * - read-ss-0.155-25ns
     - ss
     - ``read_bench.py --corner ss --clock-slew 0.155 --period 25``
     - 792 s
     - access 7.89 to 9.12, valid 5.19 to 6.52
   * - read-ss-0.155
     - ss
     - ``read_bench.py --corner ss --clock-slew 0.155``
     - 439 s (analysis)
     - failed: dout0_0 at -0.001 V for a 1 at rising edge 2 (read 1)
   * - read-ss-0.3-25ns
     - ss
     - ``read_bench.py --corner ss --clock-slew 0.3 --period 25``
     - 765 s
     - access 7.93 to 9.15, valid 5.24 to 6.57
   * - read-tt-0.02
     - tt
     - ``read_bench.py --corner tt --clock-slew 0.02``
     - 622 s
     - access 4.80 to 5.72, valid 3.03 to 3.56
   * - read-tt-0.155
     - tt
     - ``read_bench.py --corner tt --clock-slew 0.155``
     - 440 s (analysis)
     - access 4.83 to 5.76, valid 3.05 to 3.58
   * - read-tt-0.3
     - tt
     - ``read_bench.py --corner tt --clock-slew 0.3``
     - 524 s
     - access 4.87 to 5.79, valid 3.08 to 3.61
   * - pulse-ff-0.155-high
     - ff
     - ``pulse_bench.py --corner ff --pulse high``
     - 7142 s, 7 transients
     - passes 1.45, fails 1.4
   * - pulse-ff-0.155-low
     - ff
     - ``pulse_bench.py --corner ff --pulse low``
     - 7068 s, 7 transients
     - passes 3.3938, fails 3.3375
   * - pulse-ss-0.155-high-25ns
     - ss
     - ``pulse_bench.py --corner ss --pulse high --period 25``
     - 5556 s, 8 transients
     - passes 3.0469, fails 2.9766
   * - pulse-ss-0.155-low-25ns
     - ss
     - ``pulse_bench.py --corner ss --pulse low --period 25``
     - 5979 s, 8 transients
     - passes 8.4062, fails 8.3281
   * - pulse-tt-0.155-high
     - tt
     - ``pulse_bench.py --corner tt --pulse high``
     - 3270 s, 7 transients
     - passes 2.0156, fails 1.9375
   * - pulse-tt-0.155-low
     - tt
     - ``pulse_bench.py --corner tt --pulse low``
     - 3345 s, 7 transients
     - passes 4.8906, fails 4.8125
   * - read-tt-0.155, wired
     - tt
     - ``read_bench.py --corner tt --clock-slew 0.155 --netlist wired``
     - 255 s
     - access 3.80 to 4.07, valid 2.65 to 3.17
   * - read-ss-0.155-20ns, wired
     - ss
     - ``read_bench.py --corner ss --clock-slew 0.155 --period 20 --netlist wired``
     - 328 s (analysis)
     - failed: dout0_0 at 0 V for a 1 in read 1, port 1 all ones
   * - read-tt-0.155, no resistance
     - tt
     - ``read_bench.py`` on the extracted netlist assembled without the periphery's resistors
     - 487 s
     - access 5.05 to 5.41, ``s_en0`` 4.98
   * - read-tt-0.155, whole array
     - tt
     - ``read_bench.py`` on the extracted netlist with all 128 rows whole
     - stopped after 48 min
     - reached 12.9 ns of the deck's 74 ns
   * - fold check
     - tt
     - ``fold_check.py``, then ``fold_check.py --driver-ohm 0``
     - 46 s, 54 s
     - folded splits 0.8 to 0.9 ps sooner
   * - strip check
     - tt
     - ``strip_check.py``
     - 78 s
     - splits 0.150, 0.228, 0.386
   * - make char-extract
     - all
     - a second extraction into another build folder
     - 435 s
     - same counts and capacitance, nodes numbered differently

The rest of the read grid
-------------------------

The reads at 0.05, 0.1 and 0.2 ns of clock slew ran afterwards, on the same netlist, with ``char/read/run.py
--netlist extracted --read-slews 0.02,0.05,0.1,0.155,0.2,0.3 --pulse-slews 0.155 --reuse --jobs 9``, which kept the
finished benches and ran the nine missing ones: 602 to 632 s at tt, 872 to 886 s at ss (25 ns period) and 1,159 to
1,192 s at ff. The result files now hold all six clock slews of the view generator's grid, so ``char/collect.py
--basis extracted`` writes a table from which the views build. The committed table is still release 1.3's.

What is left out
----------------

Every figure here is still an estimate.

- Supplies are ideal inside the macro. Their resistance was extracted and dropped.
- The array is the kit's schematic cells on ladders whose wire comes from one three-column strip and one row
  strip, not an extraction of the whole array. Against Magic's resistive extraction of the column strip with
  its own transistors, the ladder column splits port 0's bit lines 9 to 13% slower (20 to 35 ps at 50 to
  200 mV), from an ideal word line source at tt. Port 1's lines and the word lines were not compared.
- The word lines' resistance is the metal2 strap's, without the contacts and poly to each gate.
- Coupling inside the array is counted as to ground. Coupling in the periphery is kept.
- Folding changes the bit line split by under 1 ps (section Folded against whole array). A whole macro was
  not simulated to the end.
- The loads were run only at the four grid points.
- Pulse widths were searched at 0.155 ns of clock slew only, at 0.1 ns resolution.
- Writes, reads after writes, unselected cycles and the second port's reads during a write of port 0.
