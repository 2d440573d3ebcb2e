The drawn contacts and the supply split at tt
=============================================

Release 1.5 found that the macro misreads at tt at 80 MHz with the 50% clock once the extracted netlist keeps
the supply nets inside the macro and every transistor's source contact (run record SRAM margin at ss: what the
extracted netlist leaves out, section The supply case at tt and ff). That case put two things in at once: the
resistance of the supply rails and straps inside the macro, and the single diffusion contact that the kit's
layout draws on each source strip. This record lists the contacts as the layout draws them, splits the supply case into its two
parts, and reads each part once at tt with the clock of that section, to tell the memory release's owners which
part causes the misread.

The supply nets' resistance causes it. With that resistance alone (the source contacts shorted) the macro
misreads at tt at 80 MHz, and with the source contacts alone (the supply nets ideal) it reads right. The kit's
layout does draw one 0.17 um contact on each source and drain strip of every generated transistor cell, up to
7 um wide, but the contacts alone only make every 1 late at its rising edge, by 0.41 ns at most.

Contacts in the kit's layout
----------------------------

``char/extract/contacts.py`` reads the kit's Magic cells of ``sky130_sram_1kbyte_1rw1r_32x256_8``
(``sky130_sram_macros/mag``), walks the hierarchy from the macro down, and takes every cell that draws a
transistor gate. In each such cell it joins the touching diffusion tiles between gates into strips, measures
each strip's width along the gate that it borders, and counts the diffusion contact cuts on it as Magic writes
them (0.17 um squares at 0.17 um spacing). The shapes of placed cells that draw no transistor of their own, such
as the contact cells, are taken into the cell that places them. Every strip is a row of
``char/results/contacts.csv``.

The 40 transistor cells that the macro's compiler generated (``*mos_m*_w*``, the decoders, drivers, precharge,
column multiplexer and control logic) draw exactly one 0.17 um contact on each source and drain strip, whatever
the finger's width. Of their 452 strips, 450 carry one contact, from 0.36 um to 7 um wide. The other two are
inner nodes of the three-transistor stack in ``pnand3`` (the ``sactive`` ends), which need none. None carries
two. The widest strip with a single contact is 7 um, on both sides of the word line
driver's NMOS and PMOS, which the macro places 258 times each. The hand-drawn library
cells fill their wide strips instead: the flip-flop has 7 contacts on its 3 um PMOS strips and 2 on its 1 um
NMOS strips, the sense amplifier 2, 3 and 6 on its 0.65, 1.26 and 2 um strips, and the write driver 3 on its
1 um strips. The bit cell carries a whole contact on 5 of its 19 strips. Most of the others end at the cell's edge,
where a half contact is completed by the mirrored neighbour.

Over the whole macro the listing finds 48 transistor cells and 588 strips, 174,778 as placed, of which 492
carry one contact (51,096 as placed), from 0.21 to 7 um wide. One cell,
``nmos_m1_w0_740_sactive_dactive``, is empty in the kit's Magic view, and its shapes are drawn in the
``pnand3`` that places it, so its two strips appear under ``pnand3``.

.. csv-table:: Diffusion strips by cell (widths in um, contacts per strip with the number of such strips, the macro's prefix dropped)
   :header: "Cell", "Placed", "Device", "Strips", "Strip widths", "Contacts per strip (strips)", "Contact size (um)"

   ``sky130_fd_bd_sram__openram_dff_1``, 55, "nfet_01v8, pfet_01v8", 26, "1, 3", "0 (8), 2 (9), 7 (9)", "0.17 x 0.17"
   ``sky130_fd_bd_sram__openram_dp_cell_1``, 8192, "special_nfet_latch, special_pfet_latch", 19, "0.14, 0.21", "0 (14), 1 (5)", "0.17 x 0.17"
   ``sky130_fd_bd_sram__openram_dp_cell_dummy_1``, 130, "special_nfet_latch", 16, "0.21", "0 (15), 1 (1)", "0.17 x 0.17"
   ``sky130_fd_bd_sram__openram_dp_cell_replica_1``, 258, "special_nfet_latch, special_pfet_latch", 19, "0.14, 0.21", "0 (14), 1 (5)", "0.17 x 0.17"
   ``sky130_fd_bd_sram__openram_dp_nand2_dec_1``, 274, "nfet_01v8, pfet_01v8", 6, "0.74, 1.12", "0 (1), 1 (5)", "0.17 x 0.17"
   ``sky130_fd_bd_sram__openram_dp_nand3_dec_1``, 272, "nfet_01v8, pfet_01v8", 9, "0.74, 1.12", "0 (2), 1 (7)", "0.17 x 0.17"
   ``sky130_fd_bd_sram__openram_sense_amp_1``, 64, "nfet_01v8, pfet_01v8", 16, "0.65, 1.26, 2", "2 (7), 3 (5), 6 (4)", "0.17 x 0.17"
   ``sky130_fd_bd_sram__openram_write_driver_1``, 32, "nfet_01v8, pfet_01v8", 23, "0.36, 0.55, 1", "0 (1), 1 (19), 3 (3)", "0.17 x 0.17"
   ``nmos_m12_w2_000_sli_dli_da_p``, 2, "nfet_01v8", 13, "2", "1 (13)", "0.17 x 0.17"
   ``nmos_m13_w2_000_sli_dli_da_p``, 2, "nfet_01v8", 14, "2", "1 (14)", "0.17 x 0.17"
   ``nmos_m18_w2_000_sli_dli_da_p``, 2, "nfet_01v8", 19, "2", "1 (19)", "0.17 x 0.17"
   ``nmos_m1_w0_360_sli_dli_da_p``, 407, "nfet_01v8", 2, "0.36", "1 (2)", "0.17 x 0.17"
   ``nmos_m1_w0_740_sactive_dli``, 13, "nfet_01v8", 2, "0.74", "0 (1), 1 (1)", "0.17 x 0.17"
   ``nmos_m1_w0_740_sli_dactive``, 13, "nfet_01v8", 2, "0.74", "0 (1), 1 (1)", "0.17 x 0.17"
   ``nmos_m1_w2_880_sli_dli``, 256, "nfet_01v8", 2, "2.88", "1 (2)", "0.17 x 0.17"
   ``nmos_m1_w7_000_sli_dli_da_p``, 258, "nfet_01v8", 2, "7", "1 (2)", "0.17 x 0.17"
   ``nmos_m22_w2_000_sli_dli_da_p``, 1, "nfet_01v8", 23, "2", "1 (23)", "0.17 x 0.17"
   ``nmos_m24_w2_000_sli_dli_da_p``, 2, "nfet_01v8", 25, "2", "1 (25)", "0.17 x 0.17"
   ``nmos_m2_w0_740_sli_dli_da_p``, 13, "nfet_01v8", 3, "0.74", "1 (3)", "0.17 x 0.17"
   ``nmos_m2_w1_260_sli_dli_da_p``, 2, "nfet_01v8", 3, "1.26", "1 (3)", "0.17 x 0.17"
   ``nmos_m39_w2_000_sli_dli_da_p``, 1, "nfet_01v8", 40, "2", "1 (40)", "0.17 x 0.17"
   ``nmos_m3_w1_680_sli_dli_da_p``, 7, "nfet_01v8", 4, "1.68", "1 (4)", "0.17 x 0.17"
   ``nmos_m3_w2_000_sli_dli_da_p``, 2, "nfet_01v8", 4, "2", "1 (4)", "0.17 x 0.17"
   ``nmos_m40_w2_000_sli_dli_da_p``, 1, "nfet_01v8", 41, "2", "1 (41)", "0.17 x 0.17"
   ``nmos_m4_w1_260_sli_dli_da_p``, 2, "nfet_01v8", 5, "1.26", "1 (5)", "0.17 x 0.17"
   ``nmos_m5_w1_680_sli_dli_da_p``, 2, "nfet_01v8", 6, "1.68", "1 (6)", "0.17 x 0.17"
   ``nmos_m7_w1_680_sli_dli_da_p``, 4, "nfet_01v8", 8, "1.68", "1 (8)", "0.17 x 0.17"
   ``nmos_m8_w2_000_sli_dli_da_p``, 2, "nfet_01v8", 9, "2", "1 (9)", "0.17 x 0.17"
   ``pmos_m12_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 13, "2", "1 (13)", "0.17 x 0.17"
   ``pmos_m13_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 14, "2", "1 (14)", "0.17 x 0.17"
   ``pmos_m18_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 19, "2", "1 (19)", "0.17 x 0.17"
   ``pmos_m1_w0_550_sli_dli``, 390, "pfet_01v8", 2, "0.55", "1 (2)", "0.17 x 0.17"
   ``pmos_m1_w1_120_sli_dli``, 29, "pfet_01v8", 2, "1.12", "1 (2)", "0.17 x 0.17"
   ``pmos_m1_w1_120_sli_dli_da_p``, 407, "pfet_01v8", 2, "1.12", "1 (2)", "0.17 x 0.17"
   ``pmos_m1_w7_000_sli_dli_da_p``, 258, "pfet_01v8", 2, "7", "1 (2)", "0.17 x 0.17"
   ``pmos_m22_w2_000_sli_dli_da_p``, 1, "pfet_01v8", 23, "2", "1 (23)", "0.17 x 0.17"
   ``pmos_m24_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 25, "2", "1 (25)", "0.17 x 0.17"
   ``pmos_m2_w1_260_sli_dli_da_p``, 13, "pfet_01v8", 3, "1.26", "1 (3)", "0.17 x 0.17"
   ``pmos_m2_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 3, "2", "1 (3)", "0.17 x 0.17"
   ``pmos_m39_w2_000_sli_dli_da_p``, 1, "pfet_01v8", 40, "2", "1 (40)", "0.17 x 0.17"
   ``pmos_m3_w1_680_sli_dli_da_p``, 7, "pfet_01v8", 4, "1.68", "1 (4)", "0.17 x 0.17"
   ``pmos_m3_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 4, "2", "1 (4)", "0.17 x 0.17"
   ``pmos_m40_w2_000_sli_dli_da_p``, 1, "pfet_01v8", 41, "2", "1 (41)", "0.17 x 0.17"
   ``pmos_m4_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 5, "2", "1 (5)", "0.17 x 0.17"
   ``pmos_m5_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 6, "2", "1 (6)", "0.17 x 0.17"
   ``pmos_m7_w2_000_sli_dli_da_p``, 4, "pfet_01v8", 8, "2", "1 (8)", "0.17 x 0.17"
   ``pmos_m8_w2_000_sli_dli_da_p``, 2, "pfet_01v8", 9, "2", "1 (9)", "0.17 x 0.17"
   ``pnand3``, 3, "nfet_01v8", 2, "0.74", "0 (2)", "none"

The margin record quotes ``pmos_m10_w7_000_sli_dli_da_p`` as the word line driver's cell. The kit's Magic
view of this macro has no such cell, and the driver is ``pmos_m1_w7_000_sli_dli_da_p`` with one 7 um finger.
The contact figure is the same, one 0.17 um contact on each 7 um strip.

We checked the listing on three bad inputs, each in a copy of the kit's cells in the build folder, with
``--cells``. With the word line driver's PMOS cell deleted it stopped with "cell
sky130_sram_1kbyte_1rw1r_32x256_8_pmos_m1_w7_000_sli_dli_da_p has no layout", with one of that cell's ``rect``
lines renamed ``rectangle`` with "...pmos_m1_w7_000_sli_dli_da_p.mag:21: unparsed line: rectangle 8 683 42 717",
and with its gate tiles deleted with "cell ...pmos_m1_w7_000_sli_dli_da_p draws no transistor". Each exited with
1 and wrote no CSV.

How a source contact appears in the extraction
----------------------------------------------

The supply case (``char/margin/supply.py``) rebuilt both supply nets from Magic's resistance file
``periphery.res.ext``: 56,513 resistors, whose ends are 38,916 nodes of the netlist once the pin rings' nodes
are counted as the two ideal supplies. Magic names each transistor terminal on a supply
net as a node of its own (``vccd1.t12``), and 5,788 source terminals sit on the supply nets. The resistance file
gives no layer for a resistor, and it merges resistors in series, so the layer of each node was taken from the
flattened layout that the extraction read (``periphery.mag``).

A typical finger of the 39-finger NMOS in the control logic's driver shows the pattern. Each source terminal
reaches the middle of its strip through 11.7 ohm of diffusion (0.195 um of 2 um wide n+ at 120 ohm a square), the
strip's node lies on the contact tile and reaches the local interconnect strap through 185 ohm (Magic's figure
for one n+ contact), and the strap reaches the cell's ground rail through 88 ohm of local interconnect. On the
end strips Magic merged the diffusion and the contact into one 195.5 ohm resistor. On the word line driver's 7 um
fingers each source terminal reaches the metal side through one resistor, 589.9 ohm on the PMOS (585 ohm of p+
contact and 4.9 ohm of diffusion) and 188.0 ohm on the NMOS, 258 of each.

``char/margin/split.py`` places every supply node on the diffusion side or the metal side of the contacts.
From each source terminal the diffusion side goes on to a neighbouring node that lies on a diffusion or
diffusion contact tile through a resistor below half of one contact cut (92.5 ohm for n+, 292.5 ohm for p+).
The resistor where it stops holds the contact. Everything else, local interconnect, metal, vias, the wells and
the taps, is the metal side.

.. list-table:: The supply case's resistors by side (``split.py`` on the supply case's netlist)
   :header-rows: 1

   * - Kind
     - Resistors
     - Range (ohm)
     - Nodes
   * - Source diffusion (both ends on the diffusion side)
     - 3,094
     - 9.19 to 68.3
     - 7,335 on the diffusion side, 5,788 of them source terminals
   * - Contact (one end on each side), n+
     - 1,913
     - 131 to 243
     -
   * - Contact, p+
     - 2,328
     - 175 to 744
     -
   * - Metal side (local interconnect, metal, vias, wells, taps)
     - 49,178
     - 0.000135 to 1.1e7
     - 31,581 on the metal side
   * - The array's rails (``supply.py``'s lumped and grid resistors)
     - 579
     - 39.6 to 845
     -

No diffusion resistor reaches 69 ohm and no contact resistor falls below 131 ohm, so the sides part cleanly.
3,646 of the contact resistors hold at least one cut's resistance (185 or 585 ohm), one contact with a little
diffusion or local interconnect merged into it. The other 595 lie below it, as strips with several cuts give; the
listing finds such strips only in the flip-flop, sense amplifier and write driver cells, but we did not trace
these resistors to their cells.

The two variants are written from the supply case's netlist, with everything else as it was.

Rails alone
  The 3,094 diffusion and 4,241 contact resistors are shorted: each of the 3,749 source diffusions (a strip that
  two fingers share is one) becomes the metal node that its contact reaches, and none reaches two. The supply
  nets keep their 49,178 resistors, the pin rings stay ideal, and the array's rails stay as in the supply case.

Contacts alone
  The 31,581 metal-side nodes and the array's two supply nodes are tied to the ideal supplies, so the 49,178
  metal-side resistors and the array's 579 rail resistors drop out. The 7,335 diffusion and contact resistors
  stay, each contact's metal end on the ideal supply.

The two parts together are the supply case's 56,513 resistors. In both variants the transistor bodies stay on
the ideal supplies and the drain side's contacts stay as in every extracted netlist, since they lie on signal
nets. The array's cells are the kit's schematic cells in both, with no contact resistance of their own.

The split has one limit. Where Magic merged a contact with a piece of diffusion, local interconnect or the via
above it, that piece goes with the contact: the rails case shorts it and the contacts case keeps it. The largest
such piece is 159 ohm (744 ohm in all, on 32 p+ strips). Every other contact resistor of one cut or more
carries less than 60 ohm beside the cut's 185 or 585 ohm.

``split.py`` stopped on a bad input with "split failed: .../coupling.sp is not the supply case's netlist" and
wrote nothing, when it was given the coupling case's netlist in place of the supply case's.

Reads at tt
-----------

Each variant was hoisted onto the tt models with ``char/common/hoist_models.py`` and judged once by the pulse
bench at 6.25 ns high and 6.25 ns low (12.5 ns, the 50% clock at 80 MHz), 0.155 ns of clock slew, tt 1.80 V
25 C, exactly as the margin record ran the supply case:

``python3 char/read/pulse_bench.py --corner tt --clock-slew 0.155 --netlist extracted --netlist-file
CASE_flat.spice --devices devices_CASE_tt.spice --map CASE_map.json --high-phase 6.25 --low-phase 6.25 --run
split_CASE --work DIR --output CASE.csv``

The two ran side by side, queued for ngspice slots with the release's other characterization runs. A read is
right when every 1 reaches 90% of the supply within half a period after its rising edge and every 0 stays under
10% in the last 0.5 ns before it. A 1 that is still under 90% at its rising edge counts as late but right. The results are ``char/results/split_tt.csv``.

.. list-table:: Reads at tt_025C_1v80, 0.155 ns clock slew
   :header-rows: 1

   * - Netlist
     - Supply nets
     - Source contacts
     - High, low (ns)
     - Verdict
     - Ones under 90% at their rising edge
     - Latest 1 after its edge (ns)
     - Run time (s)
     - Run
   * - committed
     - ideal
     - none (drain side only)
     - 6.73, 5.77
     - right
     - 94
     - 0.21
     - 514
     - margin record, tt splits
   * - supply case
     - with resistance
     - as drawn
     - 6.25, 6.25
     - wrong (64 bits on port 0, 52 on port 1)
     - 12
     - 1.74
     - 1,054
     - margin record, tt splits
   * - rails alone
     - with resistance
     - shorted
     - 6.25, 6.25
     - wrong (44 bits on port 1)
     - 84
     - 3.37
     - 1,214
     - ``split_rails``
   * - contacts alone
     - ideal
     - as drawn
     - 6.25, 6.25
     - right
     - 128
     - 0.41
     - 750
     - ``split_contacts``

The wrong bits of each read were counted from its waveforms with the pulse bench's own judgement
(``every_read_right`` of ``char/read/pulse_bench.py``), the supply case's from the transient that the margin
record ran. The ones counted late and the latest 1 cover only the bits that read right, so they cannot be
compared between a right and a wrong read, nor between two wrong ones. The run time is ngspice's wall time. Both
split reads first waited in the slot queue, 82 and 85 minutes, behind the release's other runs.

The committed netlist was read at the worst macro pin's phases of release 1.5's layout, 6.73 ns high and 5.77 ns
low, and not at 6.25 ns each. Its low phase is the shorter one there, so it stands for the 50% clock on the safe
side.

The supply nets' resistance is what makes the macro misread at tt at 80 MHz. On their own they lose 44 bits of
port 1's reads, while port 0 reads right. The source contacts on their own read right, with every 1 still under
90% of the supply at its rising edge and reaching it at most 0.41 ns later, which the pass criterion counts as
late but right. Together they lose bits on both ports (116 in the supply case's transient), so the contacts add
to the slowing, but the rails and straps inside the macro decide the misread. Release 1.5 had expected the
contacts to matter more.

The control signals show the same order, read from the probes ``wl_en`` and ``s_en`` of the same three
transients with ``spice.crossing`` (no script of the project records them). In the first four cycles the word
line enable crosses half the supply 1.40 and 1.52 ns after the falling edge on ports 1 and 0 with the contacts alone, 2.31 to 2.67 ns with the rails
alone and 2.54 to 2.86 ns in the supply case. The sense enable reaches the full supply in every cycle only with
the contacts alone, 6.1 ns (port 0) and 6.3 ns (port 1) after the falling edge at half the supply. Within one
period after the falling edge it peaks at 0.56 to 1.03 V with the rails alone and at 0.29 to 0.47 V in the supply
case. The rails feed the control logic's large drivers and the word line drivers through 8 to 67 ohm that many
fingers share (run record SRAM margin at ss: what the extracted netlist leaves out, section 1), while each finger
of a 39 or 40 finger driver has a contact of its own, so the contacts take little from the drivers' strength.

For the memory release's owners: the macro as drawn misses 80 MHz at tt with the 50% clock mainly through the
resistance of its supply rails and straps inside the periphery, and only in second place through the single
source contacts. We did not search either part's minimum phases, and the split was run at tt only.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Run time
     - Result
   * - ``contacts.py``
     - the listing, and the three bad inputs
     - about 1 s each
     - 48 cells, 588 strips; each bad input stopped with exit 1
   * - ``split.py --case rails`` and ``--case contacts``
     - the two variants from the supply case's netlist
     - about 3 s each
     - the counts above
   * - ``split.py`` on the coupling case's netlist
     - a bad input
     - seconds
     - stopped with exit 1
   * - ``split_rails`` (``pulse_bench.py`` on the rails variant)
     - one read at tt, 6.25 and 6.25 ns
     - 1,214 s, after 82 minutes in the queue
     - wrong, 44 bits of port 1
   * - ``split_contacts`` (``pulse_bench.py`` on the contacts variant)
     - one read at tt, 6.25 and 6.25 ns
     - 750 s, after 85 minutes in the queue
     - right
   * - ``split.py --results``
     - the two reads' records joined into ``char/results/split_tt.csv``
     - seconds
     - given the rails read's console output in place of its record, it stopped with "is not a record of the
       pulse bench"

What was not run: the split at ss or ff, and a search of either part's minimum phases. Each variant was read once,
at one split of the period.
