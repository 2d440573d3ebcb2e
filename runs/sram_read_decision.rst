SRAM read at ss: the course of release 1.4
==========================================

The architecture's section SRAM read at ss (after release 1.3) gives three courses once the macro's read is
measured on a netlist with resistance and capacitance: (a) the views take the new figures and the layout closes on
them, (b) the SRAM clocks are shaped so that the read gets a longer low phase, or (c) a read pattern that fails at
ss is avoided by design, or 80 MHz at ss stays a listed miss. This record applies the tests of the design review's
R44 and R45 to the measured figures. Neither (a) nor (b) meets 80 MHz at ss, and a read pattern fails at ss at every period
tried, which the design cannot avoid, so 80 MHz at ss is a listed miss of release 1.4 under course (c). At tt and
ff the read passes course (a).

Measured figures
----------------

From the run record SRAM read on the extracted netlist (0.155 ns of clock slew, the slowest of eight bits for
access and the fastest for the valid time). Each minimum phase is the search's passing width, with its failing
width beside it. At ss no read completes at 80 MHz, so the ss figures come from a 25 ns period.

.. list-table:: The macro on the extracted netlist (ns)
   :header-rows: 1

   * - Corner
     - Minimum high (passes, fails)
     - Minimum low (passes, fails)
     - Access at 20 fF, ``dout0`` / ``dout1``
     - ``s_en`` after the fall, port 0 / 1
     - Valid time at 2 fF, ``dout0`` / ``dout1``
   * - ss
     - 3.047, 2.977
     - 8.406, 8.328
     - 9.020 / 8.733
     - 8.84 / 9.50
     - 5.544 / 5.191
   * - tt
     - 2.016, 1.938
     - 4.891, 4.813
     - 5.559 / 5.723
     - 5.43 / 5.65
     - 3.190 / 3.051
   * - ff
     - 1.450, 1.400
     - 3.394, 3.338
     - 4.060 / 4.114
     - 3.95 / 4.03
     - 2.200 / 2.153

The clock at the macro pins
---------------------------

The tree's duty distortion at the twenty macro clock pins was read on release 1.3's routed layout (run M2), one
corner a session in OpenSTA with sign-off's parasitics of that corner and the functional constraints, from
``report_arrival`` at each pin, midway between the early and late arrivals of the rising and the falling edge.
The falling edge reaches the pins sooner than the rising one, so the high phase is the shorter.

.. list-table:: Phases at the macro clock pins, release 1.3's layout (ns)
   :header-rows: 1

   * - Corner
     - High phase
     - Low phase
   * - ss
     - 5.94 to 6.19
     - 6.31 to 6.56
   * - tt
     - 6.08 to 6.24
     - 6.26 to 6.42
   * - ff
     - 6.16 to 6.25
     - 6.25 to 6.34

Course (a)
----------

Course (a) needs, at every corner, the measured minimum high and low phases with 10% added inside the phases at
the pins, and the read test of R44: the access times 1.1, the path from ``dout`` to its capture register, the
register's setup and 0.4 ns of uncertainty, within the low phase plus the capture lag that the valid-time hold
allows.

.. list-table:: Course (a) at each corner (ns)
   :header-rows: 1

   * - Corner
     - High needed, at the pins
     - Low needed, at the pins
     - Access times 1.1
     - Result
   * - ss
     - 3.35, 5.94
     - 9.25, 6.31
     - 9.92
     - fails: the low phase is 2.94 ns short
   * - tt
     - 2.22, 6.08
     - 5.38, 6.26
     - 6.30
     - passes the phases; the read test needs a capture lag of about 0.9 ns (6.30 less 6.26, plus the path,
       setup and 0.4 ns), which the SRAM clock step's lead already gives, against a room of about 2.6 ns under
       the valid time
   * - ff
     - 1.60, 6.16
     - 3.73, 6.25
     - 4.53
     - passes

At ss the read itself takes longer than the low phase: ``s_en`` fires 8.84 ns (port 0) and 9.50 ns (port 1)
after the falling edge, against 6.25 ns to the next rising edge, which starts the precharge.

Course (b)
----------

A shaper ends each SRAM clock's high phase a delay D after the rising edge, so the low phase becomes 12.5 ns less
D. With 5% of on-chip variation on D and 10% on the macro's minimums, D must lie at each corner between
1.1 times the minimum high over 0.95 and 12.5 ns less 1.1 times the minimum low, over 1.05. The shaper sits beside
the per-port gates, so the tree's distortion above it does not enter.

.. list-table:: Window for D (ns)
   :header-rows: 1

   * - Corner
     - Least D
     - Most D
     - Window
   * - ss
     - 3.53
     - 3.10
     - none
   * - tt
     - 2.33
     - 6.78
     - 2.33 to 6.78
   * - ff
     - 1.68
     - 8.35
     - 1.68 to 8.35

The ss window is empty on its own: the two phases with 10% each take 3.35 and 9.25 ns, 12.60 ns of the 12.5 ns
period, before any variation on D. On the failing widths of the searches the window would be 3.45 to 3.18 ns,
still empty. No delay chain can serve, whatever its cells, and
none would track the macro across corners in any case: the kit's delay cells are 1.7 to 2.1 times slower at ss
than at tt (run record Shaped SRAM clock prototype, cell table), the macro's minimum high phase 1.5 times.
Course (b) is therefore not taken, and the shaper stays a prototype.

Course (c)
----------

The pattern bench reads both ports for 30 cycles after a warm-up of four, with every column change and data change
and reads after writes (run record SRAM read patterns and the ss misread). At ss a read pattern fails at every
period tried, not only at 80 MHz. On the extracted netlist at a 25 ns period (12.5 ns phases, twice the design's)
port 0 reads every pattern right, but port 1 loses every read that turns all 32 bits from 1 to 0. On the wired
netlist at 20 ns port 1 reads no 0 at all after a 1. The cause is the circuit's. The column multiplexer is NMOS, so
the precharge brings the sense amplifier's inputs back only to about 1.0 V at ss, while the latch, joined to them
until ``s_en`` fires, holds the side that it read last at the supply. Every read therefore starts about 0.57 V
apart in favour of the previous value, and at ss each port's heavier bit line (``br`` on port 0, ``bl`` on port 1)
cannot pull the held input past the other before the replica-timed ``s_en`` fires. A diagnostic run that pulled
both inputs to the rail during the precharge removed every failure at ss and 20 ns on the wired netlist.

Release 1.3's port 0 misread came from its bench's start: after a warm-up the same read passes. Port 1's failure
survives any warm-up.

Course (c) asks whether the design can avoid the failing pattern without changing the ports, the cycles or the
latency. It cannot. The failure follows the data change and the port, not the column: same-column reads fail as
often as reads across a column change, so no placement of addresses on the macro's columns avoids it, and every
macro reads on port 1 (the data banks' reads, E's ``H_prev`` and C's corrections) with data that the block does
not choose. 80 MHz at ss therefore stays a listed miss, and so does a correct read at ss at the periods tried.

Later runs (record SRAM read patterns and the ss misread, section Reads after unselected cycles) qualify the second
reason. Port 1's all-bit 1-to-0 reads were lost at ss only while port 0 read the same row in the same cycle: the
three lost reads of the main pattern at 25 ns all had port 0 on that row, its four others did not and read right, and
a run that set the two cases side by side agreed. Keeping the ports of a macro off one row may therefore avoid the
loss, which was not examined for the block's own addresses. The decision does not rest on it: the minimum phases
alone do not fit 12.5 ns at ss, so 80 MHz at ss stays a listed miss. Release 1.5 showed that the block never puts
both ports of a macro on one row in a cycle in which port 1 reads (run record One row on both ports of the SRAM
macros), and tried a third course, a shaper that delays the rising edge, which cannot serve either (run record SRAM
read at ss: the third course of release 1.5).

At tt the extracted netlist reads every value right at 80 MHz, but 509 bits of 1 reach 90% of the supply later
than 0.5 ns before the rising edge, the pattern bench's criterion; the read benches' criterion, a 1 above 90% at
the rising edge, passes, and the minimum low phase at tt is 4.89 ns. At ff every pattern reads right at 80 MHz.
The capture registers clock after the macro pin by the SRAM clock step's lag, inside the valid time, so sign-off's
timing on the extracted views is the judge at tt and ff.

What limits 80 MHz at ss
------------------------

The macro's own read. On the extracted netlist at ss the port 0 sense enable fires 8.84 ns after the falling
edge, and the macro needs a low phase of at least 8.41 ns and a high phase of at least 3.05 ns. Of the extracted
delay at tt, the capacitance and junctions of the periphery add 1.25 ns to ``s_en`` over the wired netlist, most
of it in the delay chain between the replica bit line and ``s_en``, and the periphery's resistance another
0.44 ns (run record SRAM read on the extracted netlist). With the block's 50% duty clock the macro would need a
period of at least 18.5 ns at ss (twice 9.25 ns), and with ideal phases 12.6 ns. Release 1.4 therefore lists 80
MHz at ss as a miss of the memory release's macro, together with the port 1 reads at ss that the sense
amplifier's bias loses at any period tried, states both in the integration notes, and keeps tt and ff to course
(a).

Trial on the extracted views (run Z)
----------------------------------------

To see how far the layout is from closing on the extracted figures, a scratch clone of the main line at
``bd5c8c1`` with the extracted results of all six clock slews wrote its table with ``char/collect.py --basis
extracted`` and ran ``make BUILD=build/full gds`` at the pinned 14 threads. Nothing of this trial is committed but
the result files. The SRAM clock step placed every capture group inside its windows (at ff the tightest capture
register 0.62 ns inside the valid time). The timing ECO then stopped, as it must on a miss, with setup at ss of
-1.284 ns (TNS -304.1 ns), hold at ff of +0.109 ns, and 992 slew misses on the read data nets. OpenSTA, one corner
a session on the detailed-routed database with the global route's estimate, read:

.. list-table:: Trial on the extracted views (ns)
   :header-rows: 1

   * - Corner
     - Setup
     - Worst endpoint
     - Hold
   * - ss
     - -1.410
     - ``u_data_buffer.g_hold[1].word[28]`` (bank D1's read register)
     - +0.467
   * - tt
     - +1.292
     - the same register
     - +0.208

The miss at ss is on the data banks' half-cycle read, as the decision expects, and tt closes with 1.29 ns to
spare. The trial did not extract the routed layout, run sign-off or check the pulse widths.
