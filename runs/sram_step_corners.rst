SRAM clock step one corner a session
====================================

The flow loads the slow and the fast corner in one session (``CORNERS = slow fast``). The SRAM clock step, its valid
time check and hold repair read their clock arrivals there. A clock whose latency the constraints declare for each
corner, as a shaped SRAM clock branch will have (architecture, SRAM read at ss), can take only one corner's figure in
such a session, so at the fast corner it would carry the slow corner's latency (design review R43). Sign-off times
one corner a session. This record covers the change that makes the step do the same, and its runs on release 1.3's
placed database.

What changed
------------

The flow's session still runs the step and chooses. From the point where the step first reads a clock arrival, it
writes its database and starts one session for each corner (``flow/corner_sessions.tcl``, ``flow/one_corner.tcl``).
Each loads that corner's libraries (``SLOW_LIB_FILES`` or ``FAST_LIB_FILES``), the database, the constraints with the
sign-off corner's name given as sign-off gives it (``SESSION_CORNERS`` in ``flow/config.mk``) and the placement's
estimate. Every change that the step makes afterwards (cells, nets, connections, places, estimates) is applied in
the flow's session and sent by name to both sessions with the next question, and every arrival, slew, register hold
and valid time that the step reads comes from the session of its corner. At the end each session returns a digest
of every instance's master, place and connections, and the step stops if one differs from the flow's session.

The valid time check (``flow/sram_valid.tcl``) runs in each corner's session and the flow's session reports both,
and it fails if either corner is missing. The step also writes its lags, one row per macro clock pin and corner, to
``reports/.../4_sram_lags.txt``. After the tree's repair, ``flow/sram_hold.tcl`` starts the sessions again on the
repaired database and times the macro inputs and the read data's endpoints at each corner. Where a session finds a
macro input short of ``HOLD_SLACK_MARGIN`` and the two-corner figure was better, a delay cell goes in front of the
pin's driver, and the sessions time it again, three rounds at most. The read data's hold is reported and left to the
step's check, since the step placed the capture registers for it. The timing ECO (``flow/eco.tcl``) starts the
sessions before and after each repair round with each corner's extracted parasitics and reports the same figures.
A session's miss is a miss of the ECO, and a macro input that only a session sees short gets a delay cell in the
next round, as in the tree's step, since the ECO's own repair reads both corners in one session.

``scripts/checks/sram_lags.tcl`` writes the same lag rows for any layout and parasitics, one corner a session, and
``scripts/checks/sram_lag_compare.tcl`` sets the step's table beside them. It fails where a pin is missing from
either table or where a lag grew by more than the room that the step leaves (``SRAM_VALID_MARGIN`` less 0.05 ns,
0.35 ns).

Runs
----

Both builds start from a copy of run M2's placed database (``3_place.odb`` and its constraints) and run the tree
and global route with four threads. The reference is the flow before this change, run the same way. Neither was
routed in detail.

.. list-table:: The tree and global route on run M2's placed database, four threads
   :header-rows: 1

   * - Build
     - Tree (s)
     - Global route (s)
     - ``4_1_cts.odb`` (SHA-1)
     - ``5_1_grt.odb`` (SHA-1)
   * - Run M2 (14 threads)
     - 162
     - 29
     - ``972085344d8dd14f6e59``
     - ``e1162b74be62b23217c7``
   * - Before the change
     - 128
     - 25
     - ``972085344d8dd14f6e59``
     - ``e1162b74be62b23217c7``
   * - One corner a session
     - 194 to 212
     - 22 to 24
     - ``972085344d8dd14f6e59``
     - ``e1162b74be62b23217c7``

The step made every choice as before: the same capture delay in its passes, the same tree net and tap for each of
the five hubs, and the same delay for each of the 61 capture groups. Its log lines (FLW-0943 to FLW-0954) equal run
M2's digit for digit, so on this design the figures of the one-corner sessions equal the two-corner session's to
within 0.0005 ns at every pin that the step reports. The database after the tree was the same file in each of six
builds, and after global route in each of the four that went on to it. The sessions add 66 to 84 s to the tree
stage. Repair and the hold check gave::

    worst slack max 0.35
    worst slack min 0.12
    [INFO FLW-0984] SRAM hold at slow, round 1, macro inputs: 0.732 ns at u_interpolator.u_sram_e.u_macro/din0[30] (two-corner session 0.732 ns)
    [INFO FLW-0984] SRAM hold at slow, round 1, read data: 0.194 ns at u_interpolator.capture_next[3]$_DFF_P_/D (two-corner session 0.194 ns)
    [INFO FLW-0984] SRAM hold at fast, round 1, macro inputs: 0.149 ns at u_interpolator.u_sram_e.u_macro/addr0[3] (two-corner session 0.149 ns)
    [INFO FLW-0984] SRAM hold at fast, round 1, read data: 0.237 ns at u_interpolator.capture_next[3]$_DFF_P_/D (two-corner session 0.237 ns)

The ECO ran on a copy of run M2's detailed-routed database, whose global route is the one above. The sessions read
the ECO's own extraction and agreed with its two-corner figures, and the database was left as it came (14.0 s with
four threads, and 10.3 and 10.6 s in later builds, against 7.6 s in run M2 with 14)::

    ECO before: setup 0.360 ns (TNS 0.000) at slow, hold 0.054 ns (TNS 0.000) at fast, 0 slew and 0 capacitance misses, ...
    ECO before: SRAM hold at slow in a session of its own, read data: 0.005 ns at u_interpolator.capture_next[3]$_DFF_P_/D (two-corner session 0.005 ns)
    ECO before: SRAM hold at fast in a session of its own, macro inputs: 0.194 ns at u_data_buffer.u_sram_d6.u_macro/din0[2] (two-corner session 0.194 ns)
    ECO before: SRAM hold at fast in a session of its own, read data: 0.155 ns at u_interpolator.capture_next[3]$_DFF_P_/D (two-corner session 0.155 ns)
    ECO: no violation, database unchanged (14.0 s)

Lags beside sign-off's
----------------------

The tree database is run M2's, so run M2's routed layout and sign-off's parasitics show what becomes of the step's
lags. ``scripts/checks/sram_lags.tcl`` read that layout with each corner's parasitics from run M2's sign-off, one
corner a session, and the comparison passed. Lags are the capture registers' clock arrival less the macro clock
pin's, midway between early and late. The hold is the timer's worst slack from the pin's read data, which is review
R28's valid time hold. Its worst at ss is 0.060 ns on E's port 0, where run M2's own SRAM path report, which loads
no corner by name, read 0.062 ns, and at ff 0.157 ns on d2, as that report read.

.. list-table:: Capture lag and R28 hold by macro clock pin (ns)
   :header-rows: 1

   * - Pin
     - ss step lag
     - ss sign-off lag
     - ss step hold
     - ss sign-off hold
     - ff step lag
     - ff sign-off lag
     - ff step hold
     - ff sign-off hold
   * - ``d0/clk1``
     - 3.058 to 3.082
     - 3.307 to 3.341
     - 0.578
     - 0.324
     - 1.073 to 1.083
     - 1.222 to 1.232
     - 0.342
     - 0.201
   * - ``d1/clk1``
     - 2.951 to 2.999
     - 3.107 to 3.167
     - 0.651
     - 0.483
     - 1.004 to 1.022
     - 1.121 to 1.139
     - 0.400
     - 0.288
   * - ``d2/clk1``
     - 3.190 to 3.218
     - 3.428 to 3.476
     - 0.465
     - 0.204
     - 1.137 to 1.148
     - 1.267 to 1.281
     - 0.285
     - 0.157
   * - ``d3/clk1``
     - 3.103 to 3.146
     - 3.329 to 3.372
     - 0.529
     - 0.290
     - 1.090 to 1.105
     - 1.212 to 1.225
     - 0.325
     - 0.207
   * - ``d4/clk1``
     - 3.215 to 3.260
     - 3.005 to 3.068
     - 0.360
     - 0.544
     - 1.135 to 1.153
     - 1.125 to 1.145
     - 0.259
     - 0.269
   * - ``d5/clk1``
     - 3.119 to 3.176
     - 3.212 to 3.240
     - 0.484
     - 0.413
     - 1.066 to 1.087
     - 1.192 to 1.200
     - 0.337
     - 0.229
   * - ``d6/clk1``
     - 2.985 to 3.009
     - 2.891 to 2.924
     - 0.654
     - 0.711
     - 1.067 to 1.077
     - 1.074 to 1.085
     - 0.350
     - 0.339
   * - ``d7/clk1``
     - 3.270 to 3.301
     - 3.246 to 3.281
     - 0.383
     - 0.393
     - 1.138 to 1.150
     - 1.192 to 1.202
     - 0.283
     - 0.234
   * - ``c/clk1``
     - 3.158 to 3.206
     - 3.323 to 3.361
     - 0.437
     - 0.261
     - 1.079 to 1.096
     - 1.191 to 1.205
     - 0.324
     - 0.216
   * - ``e/clk0``
     - 3.081 to 3.545
     - 3.213 to 3.735
     - 0.255
     - 0.060
     - 1.080 to 1.241
     - 1.161 to 1.338
     - 0.260
     - 0.167
   * - ``e/clk1``
     - 3.017 to 3.393
     - 3.128 to 3.513
     - 0.465
     - 0.545
     - 1.007 to 1.159
     - 1.111 to 1.274
     - 0.322
     - 0.273

The step's lags equal run M2's FLW-0953 lines. From the step to the routed layout the latest lag grew by up to
0.259 ns at ss (d0) and 0.149 ns at ff (d0), inside the 0.35 ns that the step leaves, and fell on d4, d6 and d7 at
ss. The comparison was seen to fail once on a copy of the step's table with d2's ff lag made 0.4 ns shorter and the
row of C's port 1 at ss taken out::

    fast   u_data_buffer.u_sram_d2.u_macro/clk1       1.137 to  0.748   1.267 to  1.281  +0.533   0.285   0.157  over
    slow   u_interpolator.u_sram_c.u_macro/clk1     missing from the step's table
    FAIL sram lag comparison: 2 pins missing or grown by more than 0.35 ns

A planted generated clock
-------------------------

To see the case of R43 we planted, in a copy of the constraints outside the repository, a generated clock on the
output of the first column's hub (``sram_clock_hub_0/X``, which clocks d0 and d2) with its source latency declared
per corner, 2.81 to 3.10 ns at ss and 1.17 to 1.30 ns at ff, the propagated figures there. Given no corner, as in
the two-corner session, the constraints take the ss figure. The tree database above was read three ways: in a
two-corner session, in the step's sessions, and in OpenSTA with the ff libraries alone, the netlist and the
estimate's parasitics written by the two-corner session.

.. list-table:: Clock arrival at ff with the planted clock, midway between early and late (ns)
   :header-rows: 1

   * - Pin
     - Two-corner session
     - The step's ff session
     - OpenSTA, ff alone
   * - ``sram_clock_hub_0/X``
     - 2.955
     - 1.235
     - 1.235
   * - ``d0/clk1``
     - 3.474
     - 1.754
     - 1.754
   * - ``d2/clk0``
     - 3.359
     - 1.639
     - 1.639

At ss all three agree (4.228 ns at ``d0/clk1``). The two-corner session puts the ss latency on the fast corner and
reads the pins 1.72 ns late, and the step's session reads what a one-corner timer reads.

The hold check was driven the same way. With the ff figure made 0.30 ns later than propagated, and a figure for
sessions without a corner that is the propagated ff figure, the two-corner session saw the first column's inputs met
(0.161 ns at ``d0/din0[17]`` at ff, 2.478 ns at ss) while the ff session saw -0.139 ns. The check put 40 delay cells
in front of d0's and d2's inputs in two rounds, and the third round read 0.121 ns, the sessions holding the same
layout. This run timed the check alone on the tree database, without the tree's repair.

The ECO ran with the same constraints on a copy of run M2's routed database. Its sessions found the first column's
inputs short at ff, which its two-corner figures missed, and two rounds put 36 delay cells in front of them and
routed them, with no routing violation. The slew misses after the first round were repaired in the second::

    ECO before: SRAM hold at slow in a session of its own, macro inputs: 0.803 ns at u_data_buffer.u_sram_d0.u_macro/din0[17] (two-corner session 2.603 ns)
    ECO before: SRAM hold at fast in a session of its own, macro inputs: -0.255 ns at u_data_buffer.u_sram_d0.u_macro/din0[17] (two-corner session 0.045 ns)
    ECO: repairing hold on the SRAM paths at one corner
    ECO after: setup 0.360 ns (TNS 0.000) at slow, hold 0.054 ns (TNS 0.000) at fast, 8 slew and 0 capacitance misses, ...
    ECO after: SRAM hold at fast in a session of its own, macro inputs: -0.119 ns at u_data_buffer.u_sram_d0.u_macro/din0[17] (two-corner session 0.181 ns)
    ECO: round 1 left misses, another round
    ECO after: setup 0.360 ns (TNS 0.000) at slow, hold 0.054 ns (TNS 0.000) at fast, 0 slew and 0 capacitance misses, ...
    ECO after: SRAM hold at fast in a session of its own, macro inputs: 0.005 ns at u_data_buffer.u_sram_d2.u_macro/din0[13] (two-corner session 0.305 ns)
    ECO: repaired (33.7 s)

Like the rest of the ECO, these delays mend a negative slack and stop at zero rather than at the hold margin.

Open
----

- No layout was routed in detail or signed off with this change. The databases through global route equal run
  M2's, and the ECO left run M2's routed database as it was.
- The delay cells for a miss that only a session sees were tried on planted constraints only, at the tree and in the
  ECO. The real design gave them nothing to do.
- The step's search reads every figure from the sessions, but a declared latency does not follow a hub that the
  step moves. Whether the step can hang shaped branches is for the shaper's own run.
- The valid time fault test (``tests/faults/late_capture.tcl``) still loads both corners in one session. It passes
  with this change, since the design has no generated clock.
