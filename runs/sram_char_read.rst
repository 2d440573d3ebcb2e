SRAM read-path characterization
===============================

Release 1.3 times every path through the ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros with measured figures
(architecture, section SRAM timing at the sign-off corners). This record covers the read side. It gives read
access from the falling clock edge, the output slew, how long ``dout`` stays valid after the next selected rising
edge (design review, R28) and the clock's minimum pulse widths, at ss 1.60 V 100 C, tt 1.80 V 25 C and
ff 1.95 V -40 C. The benches, netlists and reductions are described in the README of the characterization
folder. The first runs used the kit's unextracted SPICE netlist. Because its bitlines lack their wire, its access
was short and its ``dout`` edge slow, so the table's access, slew and pulse widths at tt and ff now come from
the wired netlist (section Wired netlist). Every figure is an estimate of what the extracted layout would give.

Load on dout
------------

``char/common/dout_load.py`` added the wire capacitance of each ``dout`` net in run L's signed-off parasitics to
the pin capacitance of its sinks from the standard cells' Liberty. Every ``dout`` pin drives one or two
``buf_1`` inputs.

======  =============  ==============  ==================================================
Corner  Largest (pF)   Mean (pF)       Largest on
======  =============  ==============  ==================================================
ss      0.0199         0.0073          ``u_interpolator.u_sram_e.u_macro``, ``dout1[1]``
tt      0.0192         0.0071          the same pin
ff      0.0172         0.0070          the same pin
======  =============  ==============  ==================================================

The load grid is 0.002, 0.007, 0.020 and 0.028 pF, so 0.020 pF covers the layout's largest load and 0.028 pF
is the kit table's last point.

Getting the netlist through ngspice
-----------------------------------

A read deck of the reduced netlist with the kit's device subcircuits had not left ngspice's parser after five
minutes, and a stack sample showed it in string compares. Each of the kit's transistors is a subcircuit holding
all bins of its model, which ngspice copies per instance and then searches by name. After
``char/common/flatten_devices.py`` hoisted the 22 device sizes' models to the top level, the whole netlist parsed
in about 30 s. Drain current and gate capacitance of all 22 sizes matched the kit's subcircuits at one bias
point at tt.

Reduced against whole netlist
-----------------------------

The reduced netlist keeps four data rows and folds the other 124 of every column into one bitcell with a
multiplier. One read transient at tt, 0.05 ns clock slew, with the four loads on separate bits, was run on both.

=======================  ================  ==========  ============  ==========
Figure                   Load (pF)         Whole (ns)  Reduced (ns)  Difference
=======================  ================  ==========  ============  ==========
access_rise, dout0       0.002             1.7528      1.7528        0.0000
access_rise, dout0       0.028             2.5984      2.5984        0.0000
access_rise, dout1       0.028             2.9285      2.9285        0.0000
valid_fall, dout1        0.002             1.7878      1.7877        0.0001
slew_rise, dout1         0.002             1.2856      1.2855        0.0001
=======================  ================  ==========  ============  ==========

Over all 32 figures of that transient the largest difference is 0.0001 ns. The whole netlist took 774 s of
analysis and the reduced one 108 s, so the grids ran on the reduced netlist.

The same transient with the time step capped at 10 ps instead of 50 ps gave access times 0.04 to 0.05 ns
shorter and valid times 0.011 to 0.014 ns shorter. The grids keep the 50 ps cap. Their access times are
pessimistic by that much and their valid times optimistic by up to 0.014 ns.

How dout moves
--------------

The port's output is the sense amplifier's own inverter (``dout`` is the inverse of ``dint_bar``), with no latch
after it. These events of port 0 at tt (0.05 ns clock slew, bit 0, 0.002 pF) show a read of 1 and the next
selected rising edge.

=====================================================  ==========
Event (50% of the supply)                              Time (ns)
=====================================================  ==========
``clk0`` falls                                         9.754
``clk_buf0`` falls                                     10.074
``wl_en0`` rises                                       10.615
selected bitline ``br_0_0`` below 50%                  10.965
``dout0[0]`` crosses 50%                               11.415
``s_en0`` rises                                        12.515
``clk0`` rises (next selected cycle)                   16.003
``p_en_bar0`` falls (precharge on)                     16.785
``wl_en0`` falls                                       16.835
``s_en0`` falls                                        17.076
``dout0[0]`` crosses 50% falling                       17.926
=====================================================  ==========

While ``s_en`` is low, the sense amplifier's PMOS pass gates join it to the selected bitline pair, so ``dout``
follows the discharging bitline and crosses 50% about 1.1 ns before ``s_en`` rises. ``s_en`` then latches the
value and takes ``dout`` to the rail, which shows as a dip of up to 0.1 V and a 10-90% slew of about 1.2 ns at
tt. At the next selected rising edge ``clk`` reaches ``s_en`` through the control logic's buffers, ``s_en`` falls,
and the pass gates join the latch to bitlines that are being precharged. Both latch nodes go high and ``dout``
falls. ``dout`` is therefore return-to-zero. A 1 leaves after a selected rising edge, and a 0 was already low from
the previous selected rising edge and does not move. Only ``valid_fall`` was seen, on every bit at every corner,
and no ``dout`` moved at a falling edge while reading a 0, so the table has no ``access_fall``, ``slew_fall`` or
``valid_rise`` rows.

Results at tt
-------------

Access (slowest of eight bits per port and load, ns), from the falling edge of the port's clock:

=====================  ========  ========  ========  ========  ========  ========  ========  ========
Clock slew (ns)        dout0 2   dout0 7   dout0 20  dout0 28  dout1 2   dout1 7   dout1 20  dout1 28
=====================  ========  ========  ========  ========  ========  ========  ========  ========
0.02                   1.722     1.927     2.352     2.568     2.043     2.267     2.683     2.929
0.05                   1.753     1.958     2.381     2.598     2.043     2.267     2.683     2.929
0.1                    1.763     1.968     2.391     2.609     2.054     2.277     2.693     2.939
0.155                  1.778     1.982     2.406     2.623     2.062     2.285     2.702     2.946
0.2                    1.783     1.988     2.412     2.628     2.075     2.298     2.715     2.958
0.3                    1.772     1.977     2.401     2.617     2.086     2.309     2.725     2.972
=====================  ========  ========  ========  ========  ========  ========  ========  ========

The column headings give the load in fF. ``dout`` slew (10-90%) is 1.24 to 1.37 ns at every point. Valid time
after the next selected rising edge (fastest bit) is 1.78 to 1.92 ns at 2 fF and 2.20 to 2.34 ns at 28 fF, and
its fall slew 0.24 ns at 2 fF to 0.85 ns at 28 fF. Port 1 is about 0.3 ns slower than port 0 and its valid time
about 0.09 ns shorter.

Comparison with the kit's view at tt
------------------------------------

==========================  ==========================  ======================================
Figure                      Kit's view                  Measured (unextracted, reduced)
==========================  ==========================  ======================================
Read access                 0.339 to 0.484 ns           1.72 to 2.97 ns
dout slew                   0.002 to 0.016 ns           1.24 to 1.37 ns
Valid after rising edge     no arc                      1.78 ns at least
Minimum pulse width         0.8955 ns                   0.80 ns high, 2.35 ns low

Clock slew axis             up to 0.04 ns               0.02 to 0.3 ns
Load axis                   up to 0.0276 pF             0.002 to 0.028 pF
==========================  ==========================  ======================================

At the view's own table points (0.00125 to 0.04 ns of clock slew, measured at 0.02 ns):

==========  ===========  =============  =============
Load (pF)   View (ns)    dout0 (ns)     dout1 (ns)
==========  ===========  =============  =============
0.0017      0.339        1.722 (0.002)  2.043 (0.002)
0.0069      0.368        1.927 (0.007)  2.267 (0.007)
0.0276      0.484        2.568 (0.028)  2.929 (0.028)
==========  ===========  =============  =============

The kit's view comes from the memory compiler's model and does not hold against its own netlist. Access is 1.4
to 2.4 ns longer than the view's, and the output slew about a hundred times the view's. The view's edges are those of a
strong buffer, while the netlist drives the pin with the sense amplifier's inverter (1.26 um PMOS, 0.65 um
NMOS) and, before ``s_en``, through the pass gates from the bitline. Clock slew matters little. From 0.02 ns to
0.3 ns it adds about 0.05 ns of access at tt and ss, so R32's 0.155 ns at the gated clock pins costs about
0.05 ns.

Results at ss and ff
--------------------

Access and valid time at the layout's clock slew (0.155 ns), in ns:

======  ==========  ============  ============  ============  ============
Corner  Port        Access 2 fF   Access 20 fF  Valid 2 fF    Valid 28 fF
======  ==========  ============  ============  ============  ============
ss      dout0       2.606         3.414         3.361         4.411
ss      dout1       3.028         3.864         3.245         4.278
tt      dout0       1.778         2.406         1.903         2.322
tt      dout1       2.062         2.702         1.813         2.236
ff      dout0       1.395         1.854         1.303         1.512
ff      dout1       1.749         2.166         1.247         1.455
======  ==========  ============  ============  ============  ============

The ``dout`` slew is 0.59 ns at 2 fF to 2.11 ns at 28 fF at ss and 0.91 to 1.03 ns at ff. At ff the access moves by up
to 0.04 ns between neighbouring clock slews without a trend, which is the 50 ps step cap's error. The full grids
are in ``char/sram_timing.csv``.

R28
---

The shortest valid time is 1.23 ns at ff (``dout1``, fastest bit, 2 fF, 0.02 ns clock slew) and 3.21 ns at ss, against
capture registers that clock 0.216 ns (ff) and 0.717 ns (ss) after E's ``clk1`` pin in release 1.2's layout. The
hold on the new arc is met with a wide margin at both corners, on the unextracted netlist. The wire capacitance
that the netlist leaves out makes the valid time longer (see below), so the margin does not rest on an optimistic
model.

Minimum pulse widths
--------------------

The smallest width (ns) at which both reads around the shortened phase were right. A search stops when the
passing and failing widths are within 0.05 ns (tt, ff) or 0.1 ns (ss) of each other, and the figure is the
passing one.

======  ===============  ===========  ===========
Corner  Clock slew (ns)  High         Low
======  ===============  ===========  ===========
ss      0.155            1.125        3.3125
ss      0.3              1.125        3.3125
tt      0.155            0.80         2.35
tt      0.3              0.80         2.375
ff      0.155            0.55         not run
ff      0.3              not run      not run
======  ===============  ===========  ===========

A short high phase fails when the self-timed precharge is cut before the bitlines are back up, so the next read
resolves wrong. A short low phase fails when the next rising edge starts the precharge before the most loaded bits
(28 fF) have reached 90%, so the low figure depends on the load on ``dout``. Clock slew
changes neither by more than the search's resolution. The kit's single figure of 0.8955 ns is close to the high
phase at tt but about 2.6 times short of the low phase. Release 1.2's clock gives 6.25 ns to each phase, so both
hold with a wide margin at every corner measured. The ff searches beyond the first did not fit the time box.

Sensitivity to the wiring
-------------------------

Magic's extraction of the kit's bitcell gives about 0.9 fF of wire per cell on each bitline and 1.3 fF on each
word line, while the netlist's transistors carry no drain or source areas, so its bitlines have a few fF of gate
overlap only. One transient at tt, 0.05 ns clock slew, on the reduced netlist with 115 fF added to every bitline
and 84 fF to every kept word line, gave:

======================  ============  ==============  ==============
Figure                  Netlist (ns)  With wire (ns)  Change (ns)
======================  ============  ==============  ==============
access dout0, 2 fF      1.753         2.889           +1.136
access dout0, 28 fF     2.598         3.013           +0.414
access dout1, 28 fF     2.929         3.135           +0.207
slew dout0, 2 fF        1.284         0.092           -1.192
valid dout1, 2 fF       1.788         2.499           +0.711
valid dout0, 28 fF      2.297         2.939           +0.641
======================  ============  ==============  ==============

With the wire, the bitline no longer pulls ``dout`` across 50% before ``s_en`` fires, so access grows by 0.2 to
1.1 ns, the slew drops to 0.08 to 0.29 ns (the latch drives the edge), and the valid time grows by 0.6 to 0.8 ns.
The junction capacitance of the 128 access transistors, and the wire resistance and capacitance of the word
lines, ``s_en`` and the clock buffers, are not in this run, so the extracted access will be longer still. The
table's access figures are therefore optimistic by at least this much, and its valid figures pessimistic.

A capacitance-only extraction of the whole macro with Magic (kit's ``magicrc``, ``extract all`` without
resistance) was started in the background. It finished after 3,023 s and ext2spice wrote a hierarchical netlist
of 126 cells with 352,635 capacitors, in the build folder only. It was not simulated within the time box. Its
instance and node names differ from the kit's netlist, so the benches' initial conditions would first have to be
mapped onto it, and the hierarchy's overlap corrections appear as negative capacitors. Summed over the hierarchy
it gives these wire loads on column 0 and row 0, which bear out the sensitivity run's 115 fF and 84 fF:

=========  ===========
Net        Wire (fF)
=========  ===========
``bl_0``   84
``br_0``   100
``bl_1``   125
``br_1``   88
``wl_0``   101
``wl_1``   101
=========  ===========

The access transistors add about 0.026 um2 of drain area and 0.46 um of perimeter per cell on each bitline, which
the schematic netlist also leaves out.

Wired netlist
-------------

The table's access, slew and pulse width figures now rest on the ``wired`` netlist. It is the reduced netlist
with the wire that Magic extracts from the kit's bitcell (0.85 to 1.16 fF a cell on each bitline, 1.36 and
1.69 fF on the two word lines) placed inside every data, replica and dummy cell, so the folded cell carries it
for the 124 rows it stands for. The bitline terminals of the access transistors and of one tap per port 1 line
carry their drain or source area and perimeter from the same extraction, which adds their junction
capacitance. A data bitline then carries 110 to 150 fF of wire, a word line about 90 fF (port 0) or 110 fF
(port 1), and the replica bitline that times ``s_en`` its own 130 cells. The sensitivity run above put a flat
115 fF on the data bitlines only and left the replica column bare.

The wire delays the self-timed read as a whole. At tt, 0.05 ns clock slew, port 0:

======================================  ============  ==========
Event after the falling edge (ns)       Unextracted   Wired
======================================  ============  ==========
``wl_en0`` rises                        0.86          0.87
``rbl_bl0`` below 50%                   not saved     1.87
``s_en0`` rises                         2.76          3.72
``dout0[0]`` crosses 50% (2 fF)         1.66          3.77
======================================  ============  ==========

The loaded bitline no longer pulls ``dout`` across 50% before ``s_en`` fires, so ``dout`` now rises with the
latch, 0.05 ns after ``s_en``, and the slow edge of the unextracted runs is gone on port 0.

At tt, 0.155 ns clock slew (ns):

=======================  ========  ============  ==========  ===========
Figure                   Load      Unextracted   Wired       Kit's view
=======================  ========  ============  ==========  ===========
access ``dout0``         2 fF      1.778         3.796       0.339
access ``dout0``         28 fF     2.623         3.910       0.484
access ``dout1``         2 fF      2.062         3.960       0.339
access ``dout1``         28 fF     2.946         4.064       0.484
slew ``dout0``           2 fF      1.280         0.093       0.002
slew ``dout0``           28 fF     1.371         0.309       0.016
slew ``dout1``           2 fF      1.282         0.775       0.002
slew ``dout1``           28 fF     1.276         0.755       0.016
valid ``dout0``          2 fF      1.903         2.624       no arc
valid ``dout1``          2 fF      1.813         2.500       no arc
valid ``dout1``          28 fF     2.236         2.947       no arc
=======================  ========  ============  ==========  ===========

Over the whole tt grid the wired access is 3.74 to 4.10 ns (1.1 to 2.0 ns longer than unextracted), the slew
0.09 to 0.78 ns and the valid time 2.47 to 3.09 ns (0.69 to 0.76 ns longer). Port 1's rise still starts on
its bitline and stalls before the latch takes it, so its 10-90% slew stays about 0.76 ns at every load.

At ff, over the whole grid, the wired access is 2.63 to 2.89 ns (0.67 to 1.28 ns longer than unextracted), the
slew 0.09 to 0.64 ns and the valid time 1.69 to 2.03 ns (0.45 to 0.52 ns longer). At 0.155 ns of clock slew the
access of ``dout0`` is 2.658 ns at 2 fF and 2.757 ns at 28 fF, and of ``dout1`` 2.776 and 2.871 ns.

At ss the wired read does not fit the design's clock. At 80 MHz, ``s_en0`` rose 6.22 ns after the falling
edge and ``dout0[0]`` crossed 50% at 6.34 ns, after the next rising edge (6.25 ns), so every ss transient
stopped with "did not rise after falling edge 1". The ss benches were then run at a 20 ns period (10 ns
phases). The first read of port 0 came out at 6.38 ns (2 fF, 0.05 ns clock slew), but the second read of
port 0 delivered 0 on every bit that holds 1 (``dout0_1 did not rise after falling edge 2``), while port 1
read both words right. A diagnostic run showed the row's cells holding their 1, the selected bitlines of bit 1
splitting the right way (``br`` down to 0.6 V, ``bl`` at 1.52 V) and ``s_en0`` rising 6.28 ns after the
falling edge, yet ``dout0[1]`` stayed low. A second diagnostic run saved the sense amplifier's inputs behind the
column multiplexer. After the first read (a 0 on bit 1, column 2) and the column change, ``bl_out_1`` came back
only to about 1.03 V while ``br_out_1`` was at 1.60 V, since neither the precharge nor the multiplexer's NMOS pass
gates pull that node to the rail at ss. The selected ``br`` then discharged so slowly that ``br_out_1`` was still
near ``bl_out_1`` when ``s_en0`` fired, and the latch resolved to 0. Whether the silicon fails this way on
back-to-back reads with a column change at ss, or the missing periphery wire and the bench's initial conditions
make it worse than it is, is not settled. Both ss pulse searches
stopped at their passing bounds (4.2 ns high, 9.6 ns low) for the same reason. The table therefore keeps the
unextracted ss read rows (``collect.py --unextracted-corners ss``), marked ``reduced``, and those are optimistic
by more than 3 ns of access.

Minimum pulse widths at 0.155 ns of clock slew (ns):

======  ==================  ==================  ==================  ==================
Corner  High, unextracted   High, wired         Low, unextracted    Low, wired
======  ==================  ==================  ==================  ==================
tt      0.80                1.80                2.35                3.40
ff      0.55                1.20                not run             2.375
ss      1.125               not found           3.3125              not found
======  ==================  ==================  ==================  ==================

The wired searches stop within 0.1 ns (tt, ff high), 0.125 ns (ff low) or 0.2 ns (tt low) of the edge. The
heavier bitlines need a longer precharge, so the high phase more than doubles at tt. The kit's single
0.8955 ns is now short of both phases.

Valid time in the table
~~~~~~~~~~~~~~~~~~~~~~~

The wiring lengthens every valid time, so at every grid point of tt and ff the shorter figure that the table
keeps is the unextracted one, and R28's hold rests on it (1.23 ns at ff, as before). The ``valid_slew_fall``
rows are the wired ones.

What every figure still leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are estimates. The wired netlist has no resistance anywhere (word lines, bitlines, ``s_en``,
``p_en_bar``, the clock buffers), no wire in the periphery (decoders, word line drivers, column multiplexers,
sense amplifiers, the ``s_en`` and precharge lines, the ``dout`` route to the pin), and no junctions outside the
bitcells' bitline terminals. Each of these slows the read, so the wired access is still more likely short than
long. Wire coupling is counted as to ground. The unextracted valid times that the table keeps are shorter than
the wired ones by about 0.7 ns, which is a margin for R28 and not a measured figure of the layout.

Corner views
------------

``python3 -m pytest -q tests/sram_views`` passed (20 tests). The corner view generator, run on the kit's typical
view and this table, refused it and wrote nothing:

.. code-block:: text

   sram_corner_views: ff min_pulse_high clk0/clk0: clock slew grid lacks 0.02, 0.05, 0.1, 0.2, 0.3

It asks every series for the whole clock slew grid, pulse widths included, and the pulse searches ran at 0.155
ns (wired) or 0.155 and 0.3 ns (unextracted) only. It did not object to the missing ``access_fall``,
``slew_fall`` and ``valid_rise`` rows. On a copy of the table (not committed) with each pulse width repeated at
every clock slew, it stopped at the next check:

.. code-block:: text

   sram_corner_views: ff slew_rise dout0/clk0: falls from 0.4458 to 0.445 ns as the load grows from 0.002 to 0.007 pF at 0.3 ns of clock slew

The wired ``dout`` slew at ff is nearly flat over the two smallest loads, and the generator asks for a strict
rise with load. Neither the table nor the generator was changed to get past these.

What this means for the read paths
----------------------------------

The design review puts the half-cycle read budget on release 1.2's layout at about 1.9 ns of access. At the
layout's loads (0.007 to 0.020 pF) the wired access is 3.77 to 4.07 ns at tt and 2.66 to 2.87 ns at ff, and at ss
the read does not even finish within the 6.25 ns low phase. The read paths through the macros cannot meet the
half cycle at any corner with measured views, so release 1.3's closure has to move the bank capture (the
architecture's fallback) or lengthen the read's share of the cycle.

Runs
----

Every read transient ran ``char/read/read_bench.py`` (through ``char/read/run.py``) with ``--netlist reduced`` on
the reduced netlist and the corner's hoisted models, one ngspice thread each, at most five at a time. The pulse
searches ran ``char/read/pulse_bench.py`` the same way, each a sequence of transients. Run time is the bench's
wall time on the machine, with other work running. The wired runs went the same way with ``--netlist wired`` and
at most six ngspice processes, and reuse the run ids of the unextracted runs, so a table row is found by its run
id and netlist. Their read times are ngspice's own. ``read-ff-0.2`` and ``read-ff-0.3`` were started by hand
with the runner's command to use free threads. The ss reads first ran at the design's 12.5 ns period and stopped
because the read outlasted the low phase. They then ran at 20 ns, and their waveforms were measured again
(``--measure-only``) once the bench measured at the period it ran.

.. list-table:: Transients
   :header-rows: 1

   * - Run
     - Corner
     - Netlist
     - Command
     - Run time
     - Figures (ns)
   * - read-tt-0.02
     - tt
     - reduced
     - ``read_bench.py --corner tt --clock-slew 0.02``
     - 129 s
     - access 1.72 to 2.93, valid 1.78 to 2.28
   * - read-tt-0.05
     - tt
     - reduced
     - ``read_bench.py --corner tt --clock-slew 0.05``
     - 128 s
     - access 1.75 to 2.93, valid 1.79 to 2.30
   * - read-tt-0.1
     - tt
     - reduced
     - ``read_bench.py --corner tt --clock-slew 0.1``
     - 128 s
     - access 1.76 to 2.94, valid 1.80 to 2.31
   * - read-tt-0.155
     - tt
     - reduced
     - ``read_bench.py --corner tt --clock-slew 0.155``
     - 131 s
     - access 1.78 to 2.95, valid 1.81 to 2.32
   * - read-tt-0.2
     - tt
     - reduced
     - ``read_bench.py --corner tt --clock-slew 0.2``
     - 131 s
     - access 1.78 to 2.96, valid 1.82 to 2.32
   * - read-tt-0.3
     - tt
     - reduced
     - ``read_bench.py --corner tt --clock-slew 0.3``
     - 132 s
     - access 1.77 to 2.97, valid 1.81 to 2.34
   * - read-ss-0.02
     - ss
     - reduced
     - ``read_bench.py --corner ss --clock-slew 0.02``
     - 156 s
     - access 2.56 to 4.09, valid 3.22 to 4.37
   * - read-ss-0.05
     - ss
     - reduced
     - ``read_bench.py --corner ss --clock-slew 0.05``
     - 156 s
     - access 2.58 to 4.10, valid 3.21 to 4.37
   * - read-ss-0.1
     - ss
     - reduced
     - ``read_bench.py --corner ss --clock-slew 0.1``
     - 161 s
     - access 2.59 to 4.11, valid 3.24 to 4.39
   * - read-ss-0.155
     - ss
     - reduced
     - ``read_bench.py --corner ss --clock-slew 0.155``
     - 169 s
     - access 2.61 to 4.14, valid 3.25 to 4.41
   * - read-ss-0.2
     - ss
     - reduced
     - ``read_bench.py --corner ss --clock-slew 0.2``
     - 195 s
     - access 2.60 to 4.14, valid 3.26 to 4.41
   * - read-ss-0.3
     - ss
     - reduced
     - ``read_bench.py --corner ss --clock-slew 0.3``
     - 190 s
     - access 2.62 to 4.16, valid 3.30 to 4.45
   * - read-ff-0.02
     - ff
     - reduced
     - ``read_bench.py --corner ff --clock-slew 0.02``
     - 400 s
     - access 1.36 to 2.17, valid 1.23 to 1.50
   * - read-ff-0.05
     - ff
     - reduced
     - ``read_bench.py --corner ff --clock-slew 0.05``
     - 379 s
     - access 1.39 to 2.16, valid 1.24 to 1.51
   * - read-ff-0.1
     - ff
     - reduced
     - ``read_bench.py --corner ff --clock-slew 0.1``
     - 399 s
     - access 1.39 to 2.16, valid 1.25 to 1.51
   * - read-ff-0.155
     - ff
     - reduced
     - ``read_bench.py --corner ff --clock-slew 0.155``
     - 422 s
     - access 1.40 to 2.20, valid 1.25 to 1.51
   * - read-ff-0.2
     - ff
     - reduced
     - ``read_bench.py --corner ff --clock-slew 0.2``
     - 351 s
     - access 1.40 to 2.17, valid 1.24 to 1.51
   * - read-ff-0.3
     - ff
     - reduced
     - ``read_bench.py --corner ff --clock-slew 0.3``
     - 357 s
     - access 1.39 to 2.20, valid 1.24 to 1.52
   * - read-tt-0.05-whole
     - tt
     - whole
     - ``read_bench.py --corner tt --clock-slew 0.05 --netlist whole``
     - 774 s (analysis)
     - access 1.75 to 2.93, valid 1.79 to 2.30
   * - read-tt-0.05-wire
     - tt
     - reduced with wire
     - ``read_bench.py --corner tt --clock-slew 0.05``, bitline and word line wire added
     - 128 s
     - access 2.89 to 3.14, valid 2.45 to 2.99
   * - pulse-tt-0.155-high
     - tt
     - reduced
     - ``pulse_bench.py --corner tt --clock-slew 0.155 --pulse high``
     - 971 s, 8 transients
     - min high 0.80 ns
   * - pulse-tt-0.155-low
     - tt
     - reduced
     - ``pulse_bench.py --corner tt --clock-slew 0.155 --pulse low``
     - 989 s, 8 transients
     - min low 2.35 ns
   * - pulse-tt-0.3-high
     - tt
     - reduced
     - ``pulse_bench.py --corner tt --clock-slew 0.3 --pulse high``
     - 831 s, 8 transients
     - min high 0.80 ns
   * - pulse-tt-0.3-low
     - tt
     - reduced
     - ``pulse_bench.py --corner tt --clock-slew 0.3 --pulse low``
     - 1010 s, 9 transients
     - min low 2.38 ns
   * - pulse-ss-0.155-high
     - ss
     - reduced
     - ``pulse_bench.py --corner ss --clock-slew 0.155 --pulse high``
     - 697 s, 7 transients
     - min high 1.12 ns
   * - pulse-ss-0.155-low
     - ss
     - reduced
     - ``pulse_bench.py --corner ss --clock-slew 0.155 --pulse low``
     - 730 s, 7 transients
     - min low 3.31 ns
   * - pulse-ss-0.3-high
     - ss
     - reduced
     - ``pulse_bench.py --corner ss --clock-slew 0.3 --pulse high``
     - 704 s, 7 transients
     - min high 1.12 ns
   * - pulse-ss-0.3-low
     - ss
     - reduced
     - ``pulse_bench.py --corner ss --clock-slew 0.3 --pulse low``
     - 786 s, 7 transients
     - min low 3.31 ns
   * - pulse-ff-0.155-high
     - ff
     - reduced
     - ``pulse_bench.py --corner ff --clock-slew 0.155 --pulse high``
     - 2529 s, 8 transients
     - min high 0.55 ns
   * - read-tt-0.02
     - tt
     - wired
     - ``read_bench.py --corner tt --clock-slew 0.02``
     - 145 s
     - access 3.74 to 4.05, valid 2.47 to 3.04
   * - read-tt-0.05
     - tt
     - wired
     - ``read_bench.py --corner tt --clock-slew 0.05``
     - 146 s
     - access 3.77 to 4.05, valid 2.48 to 3.06
   * - read-tt-0.1
     - tt
     - wired
     - ``read_bench.py --corner tt --clock-slew 0.1``
     - 147 s
     - access 3.78 to 4.06, valid 2.49 to 3.07
   * - read-tt-0.155
     - tt
     - wired
     - ``read_bench.py --corner tt --clock-slew 0.155``
     - 143 s
     - access 3.80 to 4.06, valid 2.50 to 3.08
   * - read-tt-0.2
     - tt
     - wired
     - ``read_bench.py --corner tt --clock-slew 0.2``
     - 135 s
     - access 3.80 to 4.08, valid 2.51 to 3.08
   * - read-tt-0.3
     - tt
     - wired
     - ``read_bench.py --corner tt --clock-slew 0.3``
     - 135 s
     - access 3.79 to 4.10, valid 2.51 to 3.08
   * - read-ff-0.02
     - ff
     - wired
     - ``read_bench.py --corner ff --clock-slew 0.02``
     - 389 s
     - access 2.63 to 2.84, valid 1.69 to 2.02
   * - read-ff-0.05
     - ff
     - wired
     - ``read_bench.py --corner ff --clock-slew 0.05``
     - 371 s
     - access 2.66 to 2.83, valid 1.69 to 2.02
   * - read-ff-0.1
     - ff
     - wired
     - ``read_bench.py --corner ff --clock-slew 0.1``
     - 401 s
     - access 2.65 to 2.84, valid 1.71 to 2.03
   * - read-ff-0.155
     - ff
     - wired
     - ``read_bench.py --corner ff --clock-slew 0.155``
     - 399 s
     - access 2.66 to 2.87, valid 1.70 to 2.02
   * - read-ff-0.2
     - ff
     - wired
     - ``read_bench.py --corner ff --clock-slew 0.2``
     - 379 s
     - access 2.67 to 2.85, valid 1.70 to 2.03
   * - read-ff-0.3
     - ff
     - wired
     - ``read_bench.py --corner ff --clock-slew 0.3``
     - 378 s
     - access 2.68 to 2.89, valid 1.70 to 2.03
   * - pulse-tt-0.155-high
     - tt
     - wired
     - ``pulse_bench.py --corner tt --clock-slew 0.155 --pulse high``
     - 770 s, 7 transients
     - min high 1.80 ns
   * - pulse-tt-0.155-low
     - tt
     - wired
     - ``pulse_bench.py --corner tt --clock-slew 0.155 --pulse low``
     - 785 s, 7 transients
     - min low 3.40 ns
   * - pulse-ff-0.155-high
     - ff
     - wired
     - ``pulse_bench.py --corner ff --clock-slew 0.155 --pulse high``
     - 1838 s, 6 transients
     - min high 1.20 ns
   * - pulse-ff-0.155-low
     - ff
     - wired
     - ``pulse_bench.py --corner ff --clock-slew 0.155 --pulse low``
     - 1949 s, 6 transients
     - min low 2.375 ns
   * - read-ss-0.02
     - ss
     - wired
     - ``read_bench.py --corner ss --clock-slew 0.02 --period 20``
     - 182 s
     - failed, second port 0 read wrong
   * - read-ss-0.05
     - ss
     - wired
     - ``read_bench.py --corner ss --clock-slew 0.05 --period 20``
     - 178 s
     - failed, second port 0 read wrong
   * - read-ss-0.1
     - ss
     - wired
     - ``read_bench.py --corner ss --clock-slew 0.1 --period 20``
     - 173 s
     - failed, second port 0 read wrong
   * - read-ss-0.155
     - ss
     - wired
     - ``read_bench.py --corner ss --clock-slew 0.155 --period 20``
     - 181 s
     - failed, second port 0 read wrong
   * - read-ss-0.2
     - ss
     - wired
     - ``read_bench.py --corner ss --clock-slew 0.2 --period 20``
     - 169 s
     - failed, second port 0 read wrong
   * - read-ss-0.3
     - ss
     - wired
     - ``read_bench.py --corner ss --clock-slew 0.3 --period 20``
     - 171 s
     - failed, second port 0 read wrong
   * - pulse-ss-0.155-high
     - ss
     - wired
     - ``pulse_bench.py --corner ss --clock-slew 0.155 --pulse high --period 20``
     - 142 s, 1 transient
     - failed at the passing bound
   * - pulse-ss-0.155-low
     - ss
     - wired
     - ``pulse_bench.py --corner ss --clock-slew 0.155 --pulse low --period 20``
     - 158 s, 1 transient
     - failed at the passing bound

Checks seen to fail
-------------------

``collect.py`` without ``--unextracted-corners`` stopped with "wired read results for ff, tt and unextracted ones
for no corner, expected each of ss, tt, ff once" and exit 1, and on a copy of the results with an ``access_rise``
value of ``abc`` it stopped with "collect failed, nothing written" and the file and line, and left the table as
it was.

``read_bench.py --corner typical`` stopped with "unknown corner 'typical', expected one of ss, tt, ff" and exit 1,
and ``run.py --corners tt,sf`` stopped the same way before any deck was written. A deck whose models file was
missing made ngspice exit 1 and the bench exit 1 without an output file. ``collect.py`` on a results folder with a
``hold_rise`` row of ``addr0`` against ``clk1`` stopped with "collect failed, nothing written" and exit 1. The first
ss transients stopped the bench with "dout0_9 did not fall after rising edge 3", because ss holds ``dout`` for up
to 4.5 ns and the deck ended 4 ns after that edge. The deck now ends 6 ns after it, and those transients were
run again.

Not done
--------

- The wired ss read and pulse benches have no result (section Wired netlist), so the table's ss read rows are
  the unextracted ones and optimistic by several ns of access.
- The wired pulse widths were searched at 0.155 ns of clock slew only. The generator of the corner views asks
  for the whole clock slew grid on every series, pulse widths included (see Corner views).

- The extracted netlist was written but not simulated, so every figure in the table is still an estimate on the
  schematic netlist, with only the bitcells' wire and bitline junctions added at tt and ff.
- The wrong second port 0 read at ss on the wired netlist (a sense margin lost to an unrestored multiplexer
  output, see Wired netlist) is not settled, and no ss figure rests on the wired netlist.
- The pulse widths were searched at 0.155 and 0.3 ns of clock slew only, and not all of them finished in the time
  box (see the pulse table). The pulse criterion asks that ``dout`` reach its value at all. It does not ask that
  the value arrive before the next rising edge, which the access arc covers.
- The whole netlist was run at one grid point (tt, 0.05 ns clock slew, all four loads).
- Only back-to-back reads with a selected rising edge between them were measured. After an unselected rising
  edge ``s_en`` also falls but no precharge starts, so ``dout`` then follows the bitlines as the read left them.
  That case and ``dout0`` during a write cycle of port 0, where ``s_en`` stays low and the sense amplifier is
  joined to the bitlines that the write drivers pull, were not characterized.
