Capture registers beside the SRAM read data pins
================================================

Every used ``dout`` pin must drive one sink within a few micrometres, because the macro's output edge is slow. On
the stand-in corner views (preliminary figures, not a measurement) ``dout`` leaves with 0.66 ns of slew at 2 fF at
ss, and the constraints hold every net to 0.75 ns. The step that places these sinks is ``flow/capture_place.tcl``,
which runs before global placement and fixes what it places (FIRM), so that no later step moves it. The placed check
in ``flow/check_placed.tcl`` fails any used ``dout`` pin that drives more than one sink or a sink farther than
``SRAM_READ_REACH`` (``flow/config.mk``) from the pin, pin centre to pin centre.

Runs A to C were made on the data buffer with a register beside each bank (``bank_hold``, behind a gate of its own).
The data buffer has since gone back to one capture register after the 8:1 mux, and run D is made on that RTL, where
each data bank's pin drives a buffer beside it and the mux's logic is left to the placer. All runs used the stand-in
table through ``SRAM_TIMING_TABLE``, six threads, and the build folder of this work. Every figure on a path through
the macros is therefore an estimate.

How the sinks are placed
------------------------

The step finds each used ``dout`` pin and its sinks. A pin whose sink is neither one register nor one buffer (two
registers at E's ``dout1``, or the read mux's logic) gets a ``buf_2`` in front of its sinks. From west to east along
each macro face, a register takes the nearest place within reach that still leaves a place within reach for a
``buf_2`` at the next pin. Where none does, a ``buf_2`` stands at the pin and the register just behind it. The
read data nets and the buffers are marked do-not-touch, since repair cannot make the macro's edge faster and a
buffer of its own would stand between the pin and its sink. A clock gate that clocks only registers placed here
(each data bank's ``u_hold_gate`` in runs A to C) is placed just beyond them. The lower row's pins face the channel
between the rows, whose soft blockage holds back only the placer, so the channel was not opened.

Two things limit what fits. Well taps stand every 13.8 um in each row and a scan register (``sdfxtp_4``) is
11.04 um wide, so a row holds at most one register between two taps, while the pins are 6.8 um apart. The first row
above the upper macros is 2.8 um from the macro edge, but the 2 um row halo leaves the first row above the lower
macros 4.3 um away, so no sink there is nearer than 6 um to its pin.

The reach
---------

A pin may carry 3.5 fF at ss before its slew reaches 0.75 ns (0.06 ns for each femtofarad above 2 fF). Less the
``buf_2`` input (1.69 fF, the larger of the two kinds of sink) that leaves 1.81 fF of wire. Run B's routed layout
gave 2.69 fF on a read data net of 11.3 um, 0.24 fF a micrometre, because the wire beside the macro edge couples to
the pin access of the macro's other pins. The reach is therefore 7 um. Note that the stand-in table rises by 0.08 ns
a femtofarad between 2 and 7 fF, so on it 0.75 ns is reached at about 3.05 fF.

Runs
----

.. list-table:: Read data sinks and their slew, routed and extracted at ss (kit's maximum rules) before the ECO
   :header-rows: 1

   * - Run
     - Placement
     - Buffers at pins
     - Farthest sink (um)
     - ``dout`` slew at ss (ns)
     - Pins over 0.75 ns
   * - A
     - westmost place within 10.9 um
     - 11 (and E's 32)
     - 10.89
     - 0.677 to 0.857, median 0.773
     - 260 of 352
   * - B
     - nearest place within 10.9 um
     - 22 (and E's 32)
     - 10.89
     - 0.674 to 0.856, median 0.757
     - 206 of 352
   * - C
     - buffer places held first, registers within 7 um
     - 305 (and E's 32)
     - 6.75
     - 0.678 to 0.793, median 0.729
     - 19 of 352
   * - D, one capture register after the mux
     - registers within 7 um leaving room for the next pin's buffer
     - 48 at E's ``dout0`` and C, 32 at E's ``dout1``, 256 in front of the mux
     - 6.89
     - 0.665 to 0.778, median 0.727
     - 27 of 352

Runs A and B put most registers 8 to 11 um from their pins, in the second or third row, with wire of 2.5 to 2.7 fF
on the upper row. Run C held a buffer place for every pin before any register was placed, so a register stood
directly at its pin only where it fitted within 7 um (15 of 320 pins), and the worst pins carry 5 to 7.6 um of
routed wire. Run D places a register at the pin wherever the next pin keeps room for its buffer (16 of E's and C's
64 registers). The pins still over the limit are all below 0.80 ns, where the stand-in's slope is steeper than the
preliminary figure's. The buffer costs about 0.5 ns on the half-cycle read path.

.. list-table:: Run C after detailed routing (flow's extraction, the flow's constraints after the tree)
   :header-rows: 1

   * - Path
     - Corner
     - Slack (ns)
   * - Half-cycle read, data banks (``dout1`` to ``bank_hold``)
     - ss
     - +1.28
   * - Half-cycle read, interpolator (``capture_prev``)
     - ss
     - +1.19
   * - Half-cycle read, estimator (``capture_word``, the worst setup path of the block)
     - ss
     - +1.15
   * - Bank registers through the 8:1 mux to the word queue (full cycle)
     - ss
     - +4.94
   * - Hold at the macro inputs (``addr1[2]`` of D1), on the views' +0.21 ns hold
     - ff
     - +0.18
   * - Hold on the read data (``capture_next``)
     - ff
     - +0.67
   * - Worst hold of the block
     - ff
     - +0.11

.. list-table:: Run D after detailed routing, as above
   :header-rows: 1

   * - Path
     - Corner
     - Slack (ns)
   * - Half-cycle read, data banks (``dout1``, buffer, 8:1 mux, ``captured``)
     - ss
     - +0.56
   * - Half-cycle read, estimator (``capture_word``)
     - ss
     - +2.31
   * - Half-cycle read, interpolator (``capture_prev``)
     - ss
     - +2.56
   * - Hold at the macro inputs (``addr1[3]`` of E)
     - ff
     - +0.23
   * - Worst hold of the block (``captured_slot``)
     - ff
     - +0.16
   * - Slew at the SRAM inputs, against the views' 0.09 ns
     - ss
     - 0.088 ns

Release 1.2's layout, re-timed on these views, missed the data banks' half-cycle path by 2.3 ns.

The worst ``dout`` pins of run C::

    0.770164 u_data_buffer.u_sram_d7.u_macro/dout1[1]   -> buf_2, 7.5 um of wire, 6.15 um away
    0.793270 u_data_buffer.u_sram_d4.u_macro/dout1[29]  -> buf_2, 7.6 um of wire, 4.89 um away

SRAM clock step
---------------

In run C the step found 384 capture registers on 16 clock nets in 53 groups and put every group behind
``clkdlybuf4s50_2+clkdlybuf4s50_2``. Every port's capture registers lie inside their window at both corners, and
the valid time check (review R28) passed on every pin. In run D it found 160 capture registers in 36 groups, and
both passed again (pins at most 4.268 ns at ss and 1.760 ns at ff, capture registers from 4.991 and 1.922 ns). The
tightest pins of run C:

.. list-table:: Capture registers against their macro pin (FLW-0952 and FLW-0953)
   :header-rows: 1

   * - Pin
     - Corner
     - Lag after the pin (ns)
     - Above the window's start (ns)
     - Spare to the valid time (ns)
   * - ``u_sram_d0/clk1``
     - ff
     - 0.071 to 0.084
     - 0.051
     - 1.076
   * - ``u_sram_e/clk1``
     - ff
     - 0.060 to 0.114
     - 0.040
     - 1.047
   * - ``u_sram_e/clk0``
     - ss
     - 0.894 to 0.927
     - 0.874
     - 2.550

The placed check
----------------

On run C's placed database the check reads 352 pins with the farthest sink 6.75 um away, and on run D's 6.89 um.
``make ci-flow`` passed on run C's and on run D's RTL and placement (placed checks, floorplan and scan targets, both
equivalence proofs, and the early sign-off run). It was run once on a
copy of that database in which the buffer at ``u_sram_d2/dout1[0]`` had been moved three rows further::

    FAIL u_data_buffer.u_sram_d2.u_macro/dout1[0] drives sram_read_buffer_76 14.21 um away, beyond 7 um
    check SRAM read data: 352 pins, farthest sink 14.21 um

and once on release 1.2's placed database, where 293 pins failed (the farthest sink 105.55 um away).

Open
----

The timing ECO stops every run at its slew check, so no run reached GDS and sign-off was not run. The stand-in
table's ff slew is 0.835 ns at every load, and the measured table's read figures give 0.91 to 0.93 ns at ff and 1.24
to 1.29 ns at tt at every load, so no placement meets the constraints' 0.75 ns on ``dout`` at those corners. In run D
the ECO also left slew misses on a few long nets to pins under C (up to 1.88 ns before its own buffers), which
were not looked into. The pins over 0.75 ns at ss (19 in run C, 27 in run D, none above 0.80 ns) need a smaller wire load or the
measured slope.
