Supply feed at the strap ends and decap capacitance
===================================================

Sign-off feeds each supply net over its block pins, which are the met5 straps, so its 0.04% of static drop is the
drop of a block fed along the whole length of every strap. met5 is the kit's top metal, so a top cannot come down
onto the straps from above. It reaches them only where they end, at the block's west and east core edges. We
therefore ran the same static analysis with each strap fed at its two ends alone, on run D's layout (the table of
runs), which is the final layout of ``make signoff`` in ``build/full``. The same record gives the capacitance of
the kit's decap cells, which are to go into the layout's free sites.

Static drop fed at the strap ends
---------------------------------

``make ir-strap-ends`` runs ``scripts/ir_strap_ends.tcl`` in OpenROAD on the layout folder given as
``POWER_LAYOUT``. The script reads the final DEF and SPEF with the typical libraries (tt, 1.8 V, 25 C). We used the
typical corner because sign-off's power check uses it (its ``[power]`` table names no corner), the limit is a
share of 1.8 V, and the SRAM has typical timing and power views alone. Each instance takes the power that
sign-off's power check reported for the bench's workload on the same layout (``power/instances.tsv`` of that run,
``POWER_TABLE``), and each of the ten SRAMs gets 5 mW more. The block then draws 124.66 mW, against sign-off's
124.57 mW. The difference is the timer's leakage, which the script cannot switch off and which counts twice.

The script writes a source file for each net from the DEF. Each horizontal met5 strap of the net gets one source
at each end, one strap width square, at the net's voltage. That gives 140 sources on ``VDD`` (70 straps) and 142
on ``VSS`` (71 straps). Layer resistances come from the kit's nominal technology LEF, because the platform's
technology LEF gives every via layer zero ohms. The solver then reports the voltage of every cell pin and the
current of every wire and via, and the script gives the worst pin of each rail and the busiest via between met4
and met5. The target fails when a rail is missing from the layout or has no met5 strap, when the analysis stops or
writes no pin voltage, when an instance is missing from the power table, and when a rail is over 3%
(``POWER_LIMIT_PCT``).

Our first runs gave about 29 mV, and a run with every instance at zero power still gave 25 mV. The grid solver
adds a power set on an instance to the power that the timer finds for it, and the timer had the constraints'
clocks and its default activity, so the bench's power came on top of about 267 mW of the timer's own. The script
now leaves the timer without clocks and with zero switching when it takes a power table, so that the timer's share
is its 0.10 mW of leakage. With no clocks and zero power the drop is 0.01 mV. Without a power table the timer's
default activity is the whole load, and only the SRAMs' 5 mW is set.

To check the method, we ran the same script with the source file left out, so that the solver feeds each net
over all of its pins as sign-off does. It gave 0.70 mV on ``VDD`` and 0.72 mV on ``VSS``, against sign-off's
0.719 mV (run D).

.. list-table:: Static drop, typical corner, 1.8 V
   :header-rows: 1

   * - Feed
     - Power (mW)
     - ``VDD`` (mV, %)
     - ``VSS`` (mV, %)
     - Worst pins
   * - Whole straps, as sign-off
     - 124.66, bench
     - 0.70, 0.039%
     - 0.72, 0.040%
     - SRAMs C and E
   * - Strap ends, 140 and 142 sources
     - 124.66, bench
     - 6.97, 0.387%
     - 7.22, 0.401%
     - SRAMs C and E
   * - Strap ends, 140 and 142 sources
     - 317.50, default activity
     - 25.65, 1.425%
     - 25.08, 1.394%
     - logic at the north edge, x = 1,150 um

Both rails stay within 3% with either load, so we propose no change to the grid. On the bench's load the worst
pins are the supply pins of C (``u_interpolator.u_sram_c``, ``vccd1`` at 1,450.61, 291.95 um) and E
(``u_interpolator.u_sram_e``, ``vssd1`` at 1,450.61, 774.95 um), the two SRAMs at the centre of the rows, 1,440 um
from either end of the straps. Nearly all of the drop is along met5. The ``VDD`` straps across the middle of the
two rows (y = 282.88 and 772.48 um) each carry about 2 mA in from their ends and drop 6.4 to 6.5 mV along their
length, and one strap is 51 ohm from end to end (1.6 um wide at 28.5 mohm per square). The busiest met4 to met5
via is on the upper of the two, at the east ring of D5 (2,764.95, 772.48 um). It carries 2.36 mA through its
single cut of 0.38 ohm, which is 0.9 mV. With the
timer's default activity the logic draws about five times the bench's power, and the worst pins move to the logic
band under the north edge, where most of the cells lie.

The top's own drop up to the strap ends adds to the block's. On the bench's load the top may therefore drop
2.6% of the supply up to the ends of the straps, and about 1.6% if it plans for the default activity.

Each failure path was seen. A missing rail (``POWER_RAILS="VDD VPWR"``) gave ``FAIL rail VPWR is not a supply net
of the layout``. A limit of 0.3% failed both rails as ``over``. A power table cut to its first 999 rows gave
``FAIL 489120 instances of the layout are not in build/power/instances_short.tsv``, and a layout folder with no DEF
gave ``FAIL cannot read``. An early version of the script wrote a comment line into the source file, which the
solver cannot read, and the target failed with ``FAIL rail VDD: the grid analysis stopped: stod``. Each of these
left make with a non-zero exit.

Decap capacitance
-----------------

``scripts/decap_capacitance.py`` takes each decap cell's subcircuit from the kit's CDL and simulates it in ngspice
with the kit's combined models at tt and 25 C. The CDL names bare models (``nfet_01v8``, ``pfet_01v8_hvt``), so the
script calls the kit's subcircuits of the same name with the ``sky130_fd_pr__`` prefix and keeps the width,
length, stress distances and multiplier. ``VNB`` is tied to ``VGND`` and ``VPB`` to ``VPWR``, as in the rows. The
supply is 1.8 V DC with a 1 V AC source on top, and the capacitance is the imaginary part of the supply current
over 2 pi f at 1 MHz. At 10 kHz and at 100 MHz the decap_12 gave the same value to four digits, so the cell acts as
a pure capacitance. The width per cell is the kit's LEF size.

.. list-table:: Decap cells between VPWR and VGND at 1.8 V, tt, 25 C
   :header-rows: 1

   * - Cell
     - Width (um)
     - C (fF)
     - C per width (fF/um)
   * - ``sky130_fd_sc_hd__decap_3``
     - 1.38
     - 6.77
     - 4.91
   * - ``sky130_fd_sc_hd__decap_4``
     - 1.84
     - 11.78
     - 6.40
   * - ``sky130_fd_sc_hd__decap_6``
     - 2.76
     - 21.75
     - 7.88
   * - ``sky130_fd_sc_hd__decap_8``
     - 3.68
     - 31.74
     - 8.62
   * - ``sky130_fd_sc_hd__decap_12``
     - 5.52
     - 51.70
     - 9.37

Both transistors of a decap cell are in inversion at 1.8 V, so the value is close to the gate oxide capacitance.
The decap_12 has 6.7 um2 of gate, and the kit's oxide of about 4.1 nm gives about 8.3 fF per um2, or 56 fF, so the
simulated 51.7 fF is plausible. Longer cells give more per um because the cell's ends hold no gate.

Given a DEF with ``--def``, the script counts the instances of every cell with ``decap`` in its name and adds up
their capacitance. It fails on a cell that it cannot find in the CDL (``--cells sky130_fd_sc_hd__decap_5`` gave
``FAIL sky130_fd_sc_hd__decap_5 has no subcircuit``) and on a decap cell in the DEF that it did not simulate (a
DEF with ``sky130_ef_sc_hd__decap_12`` gave ``FAIL ... holds decap cells with no simulated value``). On a small DEF
of five decaps it gave 0.154 pF, the sum of the table's values. Run D's layout holds no decap cell, so it gives
0 pF. The same layout with every free run of three sites or more filled with decaps by the flow's fill step
(``build/decap``, whose ``6_final.def`` has a SHA-256 beginning ``8b5e0b31``) gets 9.40 nF.

.. list-table:: Decaps in run D's layout filled with decap cells
   :header-rows: 1

   * - Cell
     - Instances
     - C (pF)
   * - ``sky130_fd_sc_hd__decap_3``
     - 35,348
     - 239.5
   * - ``sky130_fd_sc_hd__decap_4``
     - 9,104
     - 107.2
   * - ``sky130_fd_sc_hd__decap_6``
     - 7,873
     - 171.2
   * - ``sky130_fd_sc_hd__decap_8``
     - 38,057
     - 1,207.8
   * - ``sky130_fd_sc_hd__decap_12``
     - 148,491
     - 7,677.6
   * - Total
     - 238,873
     - 9,403.3

Commands
--------

.. code-block:: text

   make ir-strap-ends                                      # bench power, strap ends
   make ir-strap-ends POWER_TABLE= POWER_OUT=build/power/ir_default_activity
   python3 scripts/decap_capacitance.py --def build/full/results/sky130hd/lugworm/base/6_final.def
   python3 scripts/decap_capacitance.py --def build/decap/results/sky130hd/lugworm/base/6_final.def
   make ir-strap-ends POWER_LAYOUT=build/decap/results/sky130hd/lugworm/base POWER_TABLE= \
       POWER_OUT=build/power/ir_decap_default

``make ir-strap-ends`` took about 2.5 minutes on one thread, and the decap script 22 s. The layout is
``build/full/results/sky130hd/lugworm/base`` (``6_final.def``, whose SHA-256 begins ``c47b601e``, and
``6_final.spef``), with the power table of the ``make signoff`` run on it, of which a copy is kept as
``build/power/instances_signoff.tsv``. The whole-strap check ran a copy of the script without the source file, in
``build/power``.

Not checked
-----------

- The drop at the slow corner (1.60 V, 100 C) and at the fast corner. Only the typical corner was run.
- The SRAMs' power, which rests on their typical view and the 5 mW allowance, so every figure here is an estimate.
- Dynamic drop, and the decaps' effect on it.
- The top's own grid up to the strap ends.
- The decap values at other corners and supplies, and any capacitance that the CDL does not carry (wells,
  junctions and wiring).
- The drop of the layout filled with decaps on the bench's power. The power table belongs to run D's layout and
  lists none of the new decap instances, so the target refuses that layout until sign-off's power check has run on
  it. On the default activity it gave 25.77 mV (1.432%) on ``VDD`` and 25.19 mV (1.399%) on ``VSS``, against 25.65
  and 25.08 mV without the decaps, the difference being their 1 mW of leakage.
