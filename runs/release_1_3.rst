Release 1.3
===========

Release 1.3 times every path through the ten macros on figures measured in SPICE at ss, tt and ff, in place of the
kit's one typical view, and closes what that shows, on release 1.2's outline, pins, function and locked testbench.
This record covers the characterization, the corner views, the re-timing of release 1.2's layout, the trials that
led to the closure, and the sign-off runs. The characterization's own records are SRAM read-path characterization and
SRAM input setup and hold; the SRAM clock step's and the capture placement's are SRAM clock step: valid time check
on a late capture register, and Capture registers beside the SRAM read data pins.

Characterization
----------------

The read path was measured on a reduced copy of the kit's netlist (four rows of the array kept, the other 124 folded
into one cell a column), first as the kit gives it and then with each bitcell's extracted wire and bit-line diffusion
added (the wired netlist). The reduced netlist matched the whole one within 0.0001 ns on read access at tt. The input
setup and hold were measured on the macro's control logic and input registers with their clock buffer's whole load
(the periphery netlist), which matched the whole macro within 0.003 ps on the clock buffer's delay at tt.

.. list-table:: Read path by netlist, at 0.155 ns of clock slew
   :header-rows: 1

   * - Figure
     - Kit's view
     - tt unextracted
     - tt wired
     - ff wired
     - ss
   * - Read access (ns), 2 to 28 fF
     - 0.34 to 0.48
     - 1.72 to 2.97
     - 3.74 to 4.10
     - 2.63 to 2.89
     - 6.38 at one point (wired); 2.56 to 4.16 unextracted
   * - ``dout`` slew (ns)
     - 0.002 to 0.016
     - 1.24 to 1.37
     - 0.09 to 0.78
     - 0.09 to 0.64
     - 
   * - Valid time after the next selected rising edge (ns)
     - none
     - 1.78 and up
     - 2.47 and up
     - 1.69 and up
     - 3.21 and up unextracted
   * - Clock high / low at least (ns)
     - 0.8955
     - 0.80 / 2.35
     - 1.80 / 3.40
     - 1.20 / 2.38
     - 1.125 / 3.31 unextracted

Without the wire the bit lines pull ``dout`` across 50% before the sense enable, so the unextracted access is 1 to
2 ns too fast and its slow edge is an artifact. At ss the wired netlist's sense enable fires 6.22 ns after the falling
edge, and ``dout`` crosses 50% at 6.34 ns, after the next rising edge of an 80 MHz clock. At a 20 ns period its first
read of port 0 took 6.38 ns, and the next read after a column change returned 0 for every 1, because the precharge
leaves the sense amplifier's input at about 1 V. Whether the extracted layout fails the same way is not settled.

The table of release 1.3 (``char/sram_timing.csv``) takes every read row of tt and ff from the wired netlist, and the
read rows of ss from wired tt scaled by 1.69, the ratio of the one wired ss access to tt's at the same point
(``make sram-timing``). Setup and hold come from the periphery netlist at every corner. Every figure is an estimate:
the wired netlist leaves out all resistance, the periphery's wire and the clock buffers, and ss is scaled.

Corner views
------------

``scripts/sram_corner_views.py`` writes the three views from the kit's view and the table at build time. Each has a
``falling_edge`` arc with rising tables (access and slew) and a ``rising_edge`` arc with falling tables (valid time
and its slew) on ``dout0`` and ``dout1``, measured setup and hold on every input, the pulse widths, 0.09 ns as the
slew limit of every input, the largest clock slew of the table on each clock pin, and no library default slew limit.
Its tests (``make sram-views-test``) refuse a table with a missing corner, quantity or grid point, a falling or
negative figure, an unparsed row, access without slew, or a valid time without slew, and each refusal was seen.
Sign-off's models check of the views was not run: each of its arcs would simulate the whole macro bit by bit, which
is about 13 minutes a transient at tt on this machine, and it is listed as open.

Re-timing of release 1.2's layout
---------------------------------

Release 1.2's layout (run L's build) was timed with sign-off's timing and electrical groups on views built from the
table as it stood at ``152198c`` (valid times then the shorter of wired and unextracted), before any change. The own
report ``scripts/checks/sram_paths.tcl`` gave the worst paths through the macros.

.. list-table:: Release 1.2's layout on the measured views
   :header-rows: 1

   * - Check
     - Kit's view (run L)
     - Measured views
   * - Setup at ss, worst (``d2`` ``dout1[30]`` to ``u_data_buffer.captured[30]``)
     - +1.354
     - -5.382 (160 endpoints miss, all read data captures)
   * - Setup at tt, worst
     - 
     - -0.497 (15 endpoints)
   * - Hold at ff on the valid time arc (E ``dout1[3]`` to ``capture_prev[3]``)
     - not timed
     - +0.900
   * - Hold at ff at a macro input (E ``din0[29]``)
     - +0.102
     - -0.035
   * - Read data slew (limit 0.75 ns)
     - met
     - 704 pins over at ss, worst 1.409 ns; 320 at tt, 0.779 ns

The read access itself, 7.37 ns at ss with the 10% derate on the worst path, is longer than the 6.25 ns half cycle,
and 4.13 ns of mux and wire follow it.

Trials
------

Each trial is a build to the routing ECO in a build folder of its own (flow figures, placement-based extraction at
the ECO's start). Trials A to D used a stand-in table made from the first, unextracted figures and are not release
figures. X and Y used the table of ``152198c``.

.. list-table:: Trials on the measured views
   :header-rows: 1

   * - Trial
     - Design and flow
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Read
   * - A, B
     - release 1.2's RTL; SRAM clock step inside the window; stand-in table
     - +0.90, +0.74
     - +0.09
     - the stand-in's ``dout`` slew (1.3 ns at tt) broke the 0.75 ns limit everywhere
   * - C, D
     - read data sinks placed beside the pins (run record Capture registers beside the SRAM read data pins); stand-in table
     - read paths +1.15 to +2.56
     - +0.11 to +0.16
     - 
   * - X
     - release 1.2's RTL, window, sinks beside the pins
     - -2.497
     - +0.105
     - capture lag at ss 0.8 to 1.0 ns, held by the longest delay in the list
   * - Y
     - X with the data banks' read registers beside the banks
     - -1.820
     - +0.110
     - 
   * - X2, Y2
     - chains of up to five delay cells
     - -2.939, -1.981
     - +0.100, +0.078
     - the branches followed the later capture registers, so the lag hardly grew
   * - X3, Y3
     - the pins lead their capture registers by at least 0.9 ns (``SRAM_PIN_LEAD``)
     - -0.717, +0.264
     - -0.298, -0.279
     - Y3's hold miss is the valid time arc at ff: the capture lag grew by up to 0.4 ns from the step's estimate

With the capture window and the repeaters alone (X3) the data banks' read path still misses at ss by 0.72 ns, so
the data banks' read registers of the fallback, reviewed before their RTL (design review R33 to R42), are taken.
The hold miss of Y3 came from two causes: the valid time then was the unextracted netlist's, shorter than the wired
one by 0.45 to 0.52 ns at ff for the same fault that makes its access fast, and the step aimed 0.05 ns under the
window's end while routing added up to 0.4 ns. The table now takes the wired valid time, and the step aims 0.4 ns
under the end (``SRAM_VALID_MARGIN``), while its last check and sign-off keep 0.05 ns.

Sign-off
--------

Run M, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean checkout of ``8536299``, routed with setup
+0.676 ns and hold +0.068 ns by the flow's figures. Sign-off's RTL check could not read the RTL, because the eight
bank registers, one array written from eight gated clocks, were left as a memory by synthesis's memory inference, and
its slack check missed hold at ss by 0.101 ns on E's port 0 capture, where the SRAM clock step had not taken the
constraints' early derate on the valid time. Both were mended (``2019a87``, ``028e955``) and run M was stopped
during DRC.

Run M2, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean checkout of ``ea7f897``, built the layout
from the RTL (flow: setup +0.360 ns at slow, hold +0.054 ns at fast, 640 slew misses, all on the read data nets),
the hand-off views and every own check. Sign-off: 29 passed, DRC and LVS clean, faults 4 of 4, goals 5 of 5; the
slew items at ss and tt in both modes open (pending: the macros' read data edge); ``rebuilt`` failed, since
``views/`` still held release 1.2's views, which ``make release-views`` then replaced (``26124d5``).

.. code-block:: text

    OPEN  electrical   15 of 19 items passed, 189 s
            fail slew/func/ss_100C_1v60: 640 pins over; worst u_data_buffer.u_sram_d7.u_macro/dout1[0] 1.316 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 320 pins over; worst u_data_buffer.u_sram_d7.u_macro/dout1[22] 0.7786 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 193 s
    PASS  drc          3 of 3 items passed, 2089 s
    PASS  lvs          10 of 10 items passed, 1086 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 157 s
    SIGNOFF FAIL lugworm (not signed off): 29 passed; failed: rebuilt; open: electrical; not applicable: frozen, levels, record
    PASS sram slew: every SRAM input within 0.1 ns at slow in func
    PASS static drop at the strap ends, every rail within 3%
    PASS abstract comparison: outline 2900.3 x 1942.08 um, 199 pins with 338 shapes equal to views_1_2/lugworm.lef

The own SRAM path report on run M2's layout (``scripts/checks/sram_paths.tcl``, func mode, sign-off's parasitics):

.. code-block:: text

    ss_100C_1v60
    setup, block                                    0.304 ns  u_interpolator.u_sram_e.u_macro/dout1[14] -> u_interpolator.capture_prev[14]$_DFF_P_/D
    setup, at a macro input                         6.215 ns  u_data_buffer.write_data[11]$_DFFE_PP_/Q -> u_data_buffer.u_sram_d5.u_macro/din0[11]
    hold, from a read data pin (valid time)         0.062 ns  u_interpolator.u_sram_e.u_macro/dout0[3] -> u_interpolator.capture_next[3]$_DFF_P_/D
    hold, at a macro input                          0.885 ns  u_data_buffer.write_data[20]$_DFFE_PP_/Q -> u_data_buffer.u_sram_d1.u_macro/din0[20]
    slew                                         640 pins over, 0 of them off the read data nets
    ff_n40C_1v95
    hold, block                                     0.095 ns  in_i[3] -> u_input.tone_i[3]$_DFFE_PP_/D
    hold, from a read data pin (valid time)         0.157 ns  u_data_buffer.u_sram_d2.u_macro/dout1[23] -> u_data_buffer.g_hold[2].word[23]$_DFF_P_/D
    hold, at a macro input                          0.174 ns  u_interpolator.request_prev_address[3]$_DFFE_PP_/Q -> u_interpolator.u_sram_e.u_macro/addr1[3]
    slew                                         0 pins over, 0 of them off the read data nets

SRAM inputs at ss: worst 0.089 ns (``d4`` ``csb1``), clock pins 0.141 ns. Power 79.31 mW, macros 52.81 mW; own
runs R1 to R3 (``make power-report`` on the same layout) 79.47, 59.09 and 113.65 mW. Static drop 0.03%, at the strap
ends 0.264% and 0.267%. Cells 43,415 synthesized, 9,964 registers; decap 236,253 cells, 9.32 nF. Bench 105 cycles a
symbol, latency 21 at every spacing and pacing.

Run N, ``signoff run signoff/lugworm.toml -D build=build/full --release -j 8 --out ...`` from a clean checkout of
``26124d5`` (release 1.3's views and run M2's record committed) on run M2's build: 31 passed, ``rebuilt`` 10 of 10,
``record`` 20 of 20, DRC and LVS clean, faults 4 of 4, goals 5 of 5; the four pending slew items fail the release
bars, which allow nothing open.

.. code-block:: text

    FAIL  electrical   15 of 19 items passed, 207 s
            fail slew/func/ss_100C_1v60: 640 pins over; worst u_data_buffer.u_sram_d7.u_macro/dout1[0] 1.316 ns (at most 0.75) [open: ...]
            fail slew/func/tt_025C_1v80: 320 pins over; worst u_data_buffer.u_sram_d7.u_macro/dout1[22] 0.7786 ns (at most 0.75) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lugworm (not signed off): 31 passed; failed: electrical; not applicable: frozen, levels
