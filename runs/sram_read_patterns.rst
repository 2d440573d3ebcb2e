SRAM read patterns and the ss misread
=====================================

Release 1.3's read bench started each transient from initial conditions and read three words per port. At ss on the
wired netlist the second read of port 0 returned 0 for every 1 (record SRAM read-path characterization, section
Wired netlist). This record covers the pattern bench that now judges whether reads are right, its results at ss, tt
and ff at 80 MHz and at a 20 ns period (also 25 ns at ss on the extracted netlist), and the misread itself. The
bench, its patterns and how it judges a read are described in ``char/patterns/README.rst``. In short, both ports
read for 30 cycles, the first four of which are a warm-up, and every ``dout`` bit of every read must be above 90%
(a 1) or under 10% (a 0) of the supply in the last 0.5 ns before the port clock's next rising edge at the macro
pin.

On the wired netlist every pattern reads right at tt and ff at both periods. On the extracted netlist, with
resistance and the periphery's wire, only ff reads right at 80 MHz. At tt the values are right but come after
the capturing edge, and at ss ``s_en`` does not fire before the next rising edge. At ss both netlists also read
some data changes wrong at long periods (20 ns wired, 20 and 25 ns extracted), because the sense amplifier
starts every read leaning towards the value that it read last.

Release 1.3's failure of port 0 depended on the bench's start. After a warm-up the same read passes, with the
latch only 66 mV apart when ``s_en`` is at 0.3 V. The mechanism is the circuit's and survives any warm-up. On the wired
netlist port 1 then reads no 0 at all at ss, and on the extracted netlist port 1 loses every read that turns all
32 bits from 1 to 0 at ss. Precharging the sense amplifier's inputs to the rail in a diagnostic run removed every
failure at ss and 20 ns on the wired netlist.

Results on the wired netlist
----------------------------

Each cell gives the outcome of a class over all its reads (see the bench's README for the classes). A class that
passes gives the worst settle margin of its 1s and the smallest split of the sense amplifier's inputs when
``s_en`` rose (bits 0 and 1, positive in the direction the bit should resolve). A class that fails gives the
failing bits out of those read. A failing bit is late when the right value appeared within 1 ns after the
capturing edge, and lost when it did not, with the data change of the lost bits. The level margin of every
passing bit was at least 0.14 V at ss and the full 10% of the supply at tt and ff.

.. list-table:: Wired netlist, 80 MHz (12.5 ns)
   :header-rows: 1

   * - Port
     - Class
     - ss
     - tt
     - ff
   * - 0
     - same column 0
     - fail 64/96 (64 lost, 1 after 0), -0.54 V
     - pass, 1.73 ns, +0.47 V
     - pass, 2.91 ns, +0.95 V
   * - 0
     - same column 1
     - fail 64/128 (64 lost, 1 after 0), +0.36 V
     - pass, 1.74 ns, +0.99 V
     - pass, 2.90 ns, +1.36 V
   * - 0
     - column 0 to 1
     - fail 64/128 (64 lost, 1 after 0), -0.54 V
     - pass, 1.77 ns, +1.14 V
     - pass, 2.92 ns, +1.44 V
   * - 0
     - column 1 to 0
     - fail 64/160 (64 lost, 1 after 0), +0.31 V
     - pass, 1.77 ns, +0.81 V
     - pass, 2.92 ns, +1.37 V
   * - 0
     - read after write, same column
     - fail 32/64 (32 late), +0.44 V
     - pass, 1.75 ns, +1.23 V
     - pass, 2.90 ns, +1.52 V
   * - 0
     - read after write, other column
     - fail 32/64 (32 lost, 1 after 0), +0.37 V
     - pass, 1.75 ns, +1.18 V
     - pass, 2.90 ns, +1.46 V
   * - 0
     - read of the word just written
     - pass, +1.01 V
     - pass, +1.35 V
     - pass, +1.59 V
   * - 1
     - same column 0
     - fail 96/160 (96 late), -0.19 V
     - pass, 1.58 ns, +0.80 V
     - pass, 2.78 ns, +1.22 V
   * - 1
     - same column 1
     - fail 96/160 (96 late), -0.11 V
     - pass, 1.58 ns, +0.86 V
     - pass, 2.79 ns, +1.22 V
   * - 1
     - column 0 to 1
     - fail 96/192 (96 late), -0.62 V
     - pass, 1.59 ns, +0.53 V
     - pass, 2.82 ns, +1.25 V
   * - 1
     - column 1 to 0
     - fail 64/160 (64 late), -0.62 V
     - pass, 1.59 ns, +0.40 V
     - pass, 2.79 ns, +1.29 V
   * - 1
     - port 1 read of the word written
     - fail 64/160 (64 late), -0.62 V
     - pass, 1.58 ns, +0.51 V
     - pass, 2.79 ns, +1.30 V

.. list-table:: Wired netlist, 20 ns
   :header-rows: 1

   * - Port
     - Class
     - ss
     - tt
     - ff
   * - 0
     - same column 0
     - fail 32/96 (32 lost, 1 after 0), -0.48 V
     - pass, 5.49 ns, +0.50 V
     - pass, 6.66 ns, +0.95 V
   * - 0
     - same column 1
     - fail 32/128 (32 lost, 0 after 1), +0.08 V
     - pass, 5.49 ns, +1.03 V
     - pass, 6.65 ns, +1.37 V
   * - 0
     - column 0 to 1
     - fail 16/128 (16 lost, 1 after 0), -0.49 V
     - pass, 5.52 ns, +1.21 V
     - pass, 6.67 ns, +1.44 V
   * - 0
     - column 1 to 0
     - fail 16/160 (16 lost, 0 after 1), -0.23 V
     - pass, 5.52 ns, +0.83 V
     - pass, 6.67 ns, +1.38 V
   * - 0
     - read after write, same column
     - pass, 2.77 ns, +0.48 V
     - pass, 5.50 ns, +1.24 V
     - pass, 6.65 ns, +1.52 V
   * - 0
     - read after write, other column
     - pass, 2.73 ns, +0.46 V
     - pass, 5.50 ns, +1.19 V
     - pass, 6.65 ns, +1.47 V
   * - 0
     - read of the word just written
     - pass, +1.02 V
     - pass, +1.36 V
     - pass, +1.59 V
   * - 1
     - same column 0
     - fail 64/160 (64 lost, 0 after 1), +0.06 V
     - pass, 5.33 ns, +0.88 V
     - pass, 6.53 ns, +1.23 V
   * - 1
     - same column 1
     - fail 64/160 (64 lost, 0 after 1), +0.18 V
     - pass, 5.34 ns, +0.90 V
     - pass, 6.54 ns, +1.24 V
   * - 1
     - column 0 to 1
     - fail 96/192 (96 lost, 0 after 0 and 0 after 1), -0.59 V
     - pass, 5.33 ns, +0.86 V
     - pass, 6.58 ns, +1.25 V
   * - 1
     - column 1 to 0
     - fail 96/160 (96 lost, 0 after 1), -0.59 V
     - pass, 5.34 ns, +0.86 V
     - pass, 6.54 ns, +1.30 V
   * - 1
     - port 1 read of the word written
     - fail 96/160 (96 lost, 0 after 0 and 0 after 1), -0.58 V
     - pass, 5.34 ns, +0.89 V
     - pass, 6.55 ns, +1.30 V

``s_en`` rose after the falling edge at these times, over all reads of both periods:

======  ================  ================
Corner  Port 0 (ns)       Port 1 (ns)
======  ================  ================
ss      6.22 to 6.28      6.73 to 6.80
tt      3.70 to 3.73      3.88 to 3.91
ff      2.58 to 2.64      2.69 to 2.76
======  ================  ================

At ss and 80 MHz, ``s_en`` rises 6.22 to 6.28 ns (port 0) and 6.73 to 6.80 ns (port 1) after the falling edge,
against a capturing edge 6.25 ns after it. No 1 reached 90% of the supply before the edge (736 bits), while every
0 passed, since the output returns to zero at each selected rising edge. Port 1's 1s came late, and most of
port 0's were lost, because the next rising edge started the precharge before the latch had resolved them.
The read does not fit the low phase, as release 1.3 found.

At ss and 20 ns, port 1 read every 0 of the measured cycles as a 1 (416 bits) and every 1 right. Port 0 read 17
of its 21 measured words right. The four that it lost were reads of all zeros or all ones that changed every bit
(cycles 12, 13, 15 and 18, both directions), and its ``s_en`` came about 45 ps earlier on those words (6.22 to
6.23 ns against 6.27 to 6.28 ns). The alternating words, every read after a write, and the word just written
passed. A positive split on a failing class, as on port 0's same column 1, means that the inputs crossed only
as ``s_en`` rose, too late for the latch (next section). At tt and ff every read passed at both periods, with
at least 1.58 ns (tt) and 2.78 ns (ff) of settle margin at 80 MHz and at least 0.40 V of split.

Release 1.3's misread
---------------------

Reproduction
~~~~~~~~~~~~

Release 1.3's read bench, run again unchanged on the wired netlist at ss, 0.05 ns of clock slew and a 20 ns
period, stopped as before with "dout0_1 did not rise after falling edge 2". The bench stops at the first wrong
bit and checks port 0 first, so it never judged port 1. Its waveform shows that port 1's first read, which should
give ``0x55555555``, gave all ones at the capturing edge (``dout1[1]`` and ``dout1[3]`` at 1.60 V at 23.3 ns).
Release 1.3's record says port 1 read both words right, which the waveform of the same bench does not bear out.

The pattern bench's ``legacy`` pattern replays those three reads with the same contents, initial conditions,
clock slew and loads (``--warmup 0 --clock-slew 0.05 --load-grid``), and then with four warm-up cycles of the same
reads in front (``--warmup 4``).

.. list-table:: Release 1.3's reads at ss (wired netlist at 20 ns unless noted)
   :header-rows: 1

   * - Run
     - Start
     - Port 0
     - Port 1
   * - ``legacy-ss-20-slew0.05-cold``
     - release 1.3's initial conditions
     - second read wrong, every 1 after 0 read as 0 (16 bits)
     - first read wrong, then every 0 after 1 read as 1
   * - ``legacy-ss-20-slew0.05-warm``
     - four warm-up cycles
     - the same second read wrong (now a warm-up cycle), all later reads right
     - every 0 after 1 read as 1, in every cycle
   * - ``legacy-ss-20-cold``, ``legacy-ss-20-warm``
     - 0.155 ns clock slew, 20 fF on every bit
     - every read right
     - every 0 after 1 read as 1, in every cycle
   * - ``legacy-ss-20-slew0.05-warm-restored``, ``legacy-ss-20-warm-restored``
     - four warm-up cycles, sense amplifier inputs precharged to the rail
     - every read right
     - every read right
   * - ``legacy-extracted-ss-25-slew0.05-cold``, ``-warm``
     - extracted netlist at 25 ns, release 1.3's start and with four warm-up cycles
     - every read right
     - every read right

Port 0's failure is therefore tied to the second cycle after the initial conditions. In the warm run the same
read (rows 0 to 1, column 0 to 1, ``0x55555555`` to ``0xAAAAAAAA``) fails in cycle 1 and passes in cycles 3 and
5. Port 1's failure does not depend on the start at all.

Cause
~~~~~

The column multiplexer between the bitlines and the sense amplifier is a pair of NMOS pass transistors
(2.88/0.15 um) per column. The precharge pulls the bitlines up (to about 1.5 V at ss), but the multiplexer passes a high level to
the sense amplifier's inputs (``bl_out`` and ``br_out``) only up to a threshold below its gate, about 1.00 to 1.04 V
at ss and 1.13 to 1.25 V at tt. While ``s_en`` is low, the sense amplifier's PMOS isolation gates join its latch
to those inputs, and the latch still holds the last read's result. Its PMOS pair keeps the input on the side that
ended high at the rail, so every read starts with the inputs about 0.57 V apart in favour of the previous value.
To read the other value, the selected bitline must first fall about 0.5 V before the multiplexer conducts, then
pull that input down by more than 0.57 V against the latch's PMOS, and the fall must pass the isolation PMOS into
the latch before ``s_en`` rises. ``s_en`` is timed by the replica column, so it does not wait for that.

Port 0, bit 1, in ``legacy-ss-20-slew0.05-warm``. The same read of a 1 after a 0 (``br_0_3`` discharges) fails
in cycle 1 and passes in cycle 3. Times are after the falling edge, voltages in V.

========================================  ==================  ==================
Node                                      Cycle 1 (fails)     Cycle 3 (passes)
========================================  ==================  ==================
``bl_0_3``, ``br_0_3`` at the edge        1.502, 1.509        1.486, 1.495
``bl_out_1``, ``br_out_1`` at the edge    1.021, 1.601        1.020, 1.601
``br_0_3`` at 4.5 ns                      0.977               0.965
``br_out_1`` at 5.5 ns                    1.460               1.425
``dint``, ``dint_bar`` at 6.1 ns          1.100, 1.088        1.106, 1.040
``s_en`` at 50%                           6.246 ns            6.247 ns
``dint``, ``dint_bar`` at 6.5 ns          0.482, 1.120        1.562, 0.118
``dout0[1]`` at the capturing edge        0.00                1.60
========================================  ==================  ==================

``br_out_1`` stays at the rail until the bitline is below about 1.0 V, 4.5 ns into the read, and crosses
``bl_out_1`` only about 0.25 ns before ``s_en``. Cycle 1's bitlines started 14 to 16 mV higher, from the initial
conditions' full-supply bitlines, and that was enough to leave the latch 12 mV apart instead of 66 mV when
``s_en`` had reached 0.3 V, and it resolved the wrong way. A read that passes by that little has no margin. In the
30-cycle pattern at 20 ns the 45 ps earlier ``s_en`` on uniform words was enough to lose four port 0 reads.

Port 1, bit 0, in the same run, cycle 5 (a 0 after a 1, so ``bl_1_1`` discharges):

=======================================  ==========
Node                                     Value
=======================================  ==========
``bl_1_1``, ``br_1_1`` at the edge       1.510, 1.506
``bl_out_0``, ``br_out_0`` at the edge   1.601, 1.008
``bl_1_1`` at 3.5 and 5.5 ns             1.224, 0.914
``bl_out_0`` at 5.5 ns and 6.5 ns        1.585, 1.269
``s_en`` at 50%                          6.75 ns
``bl_out_0``, ``br_out_0`` at ``s_en``   0.963, 1.160
``dint``, ``dint_bar`` at ``s_en``       1.297, 1.130
``dout1[0]`` at the capturing edge       1.60 (expected 0)
=======================================  ==========

The inputs cross just as ``s_en`` rises, but the latch nodes behind the isolation gates lag by about 0.33 V and
resolve to the old value. Port 1's ``bl`` lines carry more wire than its ``br`` lines (1.16 against 0.85 fF a
cell), so a 0, which discharges ``bl``, is its slow direction. On port 0 the heavier line is ``br`` (1.07 against
0.88 fF), so there a 1 is the slow direction, as in release 1.3's failure. A wrong read leaves the latch where it
was, so once port 1 has read a 1 it reads every later 0 as a 1.

The diagnostic ``--restore-mux-outputs`` closes an ideal switch from every ``bl_out`` and ``br_out`` to the supply
during precharge, and changes nothing else. With it, every read of both ``legacy`` runs was right, and the inputs
split by 0.5 to 1.1 V when ``s_en`` rose. With it the whole 30-cycle pattern at ss and 20 ns read right on both
ports (``patterns-wired-ss-20-restored``), with 2.29 ns of settle margin. The split at ``s_en`` still fell to
about 0 V on some reads of port 1, since the multiplexer passes a falling bitline only once it is about 0.5 V
down. So the offset is what turns the reads wrong, and even without it the read at ss keeps a thin margin.

Bench or circuit
~~~~~~~~~~~~~~~~

The failure of port 0 in release 1.3 came from the bench's start, since after a warm-up the same read passes.
The mechanism is the circuit's. It comes from the multiplexer and the sense amplifier as the kit's netlist draws
them and from how early the replica column fires ``s_en`` at ss, and it does not go away with a warm-up or a
longer period. On the wired netlist at 20 ns it loses every 0 of port 1 and four of port 0's data changes. On
the extracted netlist at 20 and 25 ns it loses port 1's reads that change all 32 bits from 1 to 0, while port 0
reads right (next section). Nothing in the pattern depends on the column address. Same-column reads fail as
often as reads across a column change, and the failures follow the data change and the port. At tt and ff the
same offset is present (1.13 to 1.25 V against the rail at tt), but the bitline falls far enough before ``s_en``
and every read that finished in time was right, with at least 0.40 V of split on the wired netlist.

For the block this means that no choice of column transitions avoids the failure at ss. E reads ``H_next`` on
port 0 in every cycle, E and C are read on port 1 in back-to-back cycles, and any of those reads that changes a
bit's value can be lost.

Results on the extracted netlist
--------------------------------

The extracted netlist is the macro's layout extracted with resistance and capacitance in its periphery and its
array as the kit's cells on RC ladders, with data rows 0, 1, 126 and 127 whole (its README in the build folder).
The runs used the copy written at 09:01 (``extracted.sp``, MD5 ``1a4e55afb44b42d288553933891e9497``), whose models
were hoisted per corner with the extraction's own hoisting script. The bench reads macro addresses 0 to 3 and 252
to 255 on it. Its node list names the sense amplifier inputs of bit 1 only and no latch node, so the split
columns rest on bit 1.

.. list-table:: Extracted netlist, 80 MHz (12.5 ns)
   :header-rows: 1

   * - Port
     - Class
     - ss
     - tt
     - ff
   * - 0
     - same column 0
     - fail 64/96 (64 without ``s_en``)
     - fail 30/96 (30 late), +1.09 V
     - pass, 1.51 ns, +1.44 V
   * - 0
     - same column 1
     - fail 64/128 (64 without ``s_en``)
     - fail 11/128 (11 late), +1.37 V
     - pass, 1.52 ns, +1.61 V
   * - 0
     - column 0 to 1
     - fail 64/128 (64 without ``s_en``)
     - fail 30/128 (30 late), +1.09 V
     - pass, 1.51 ns, +1.47 V
   * - 0
     - column 1 to 0
     - fail 64/160 (64 without ``s_en``)
     - fail 18/160 (18 late), +1.33 V
     - pass, 1.51 ns, +1.58 V
   * - 0
     - read after write, same column
     - fail 32/64 (32 without ``s_en``)
     - fail 3/64 (3 late), +1.56 V
     - pass, 1.52 ns, +1.77 V
   * - 0
     - read after write, other column
     - fail 32/64 (32 without ``s_en``)
     - fail 1/64 (1 late), +1.56 V
     - pass, 1.52 ns, +1.77 V
   * - 0
     - read of the word just written
     - pass
     - pass, +1.54 V
     - pass, +1.74 V
   * - 1
     - same column 0
     - fail 96/160 (96 without ``s_en``)
     - fail 96/160 (96 late), +1.32 V
     - pass, 1.49 ns, +1.51 V
   * - 1
     - same column 1
     - fail 96/160 (96 without ``s_en``)
     - fail 96/160 (96 late), +1.32 V
     - pass, 1.49 ns, +1.52 V
   * - 1
     - column 0 to 1
     - fail 96/192 (96 without ``s_en``)
     - fail 96/192 (96 late), +0.84 V
     - pass, 1.49 ns, +1.36 V
   * - 1
     - column 1 to 0
     - fail 64/160 (64 without ``s_en``)
     - fail 64/160 (64 late), +0.82 V
     - pass, 1.49 ns, +1.29 V
   * - 1
     - port 1 read of the word written
     - fail 64/160 (64 without ``s_en``)
     - fail 64/160 (64 late), +0.83 V
     - pass, 1.49 ns, +1.28 V

.. list-table:: Extracted netlist, 20 and 25 ns
   :header-rows: 1

   * - Port
     - Class
     - ss, 20 ns
     - ss, 25 ns
     - tt, 20 ns
   * - 0
     - same column 0
     - pass, 0.12 ns, +0.43 V
     - pass, 2.63 ns, +0.44 V
     - pass, 3.72 ns, +1.11 V
   * - 0
     - same column 1
     - pass, 0.22 ns, +0.88 V
     - pass, 2.72 ns, +0.91 V
     - pass, 3.74 ns, +1.39 V
   * - 0
     - column 0 to 1
     - pass, 0.12 ns, +0.43 V
     - pass, 2.63 ns, +0.45 V
     - pass, 3.72 ns, +1.11 V
   * - 0
     - column 1 to 0
     - pass, 0.22 ns, +0.84 V
     - pass, 2.72 ns, +0.86 V
     - pass, 3.74 ns, +1.35 V
   * - 0
     - read after write, same column
     - pass, 0.22 ns, +1.24 V
     - pass, 2.72 ns, +1.24 V
     - pass, 3.74 ns, +1.57 V
   * - 0
     - read after write, other column
     - pass, 0.22 ns, +1.24 V
     - pass, 2.72 ns, +1.24 V
     - pass, 3.74 ns, +1.57 V
   * - 0
     - read of the word just written
     - pass, +1.22 V
     - pass, +1.22 V
     - pass, +1.54 V
   * - 1
     - same column 0
     - fail 64/160 (64 late), +0.99 V
     - pass, 2.20 ns, +1.02 V
     - pass, 3.59 ns, +1.33 V
   * - 1
     - same column 1
     - fail 32/160 (32 late), +1.00 V
     - pass, 2.20 ns, +1.02 V
     - pass, 3.59 ns, +1.34 V
   * - 1
     - column 0 to 1
     - fail 128/192 (96 late; 32 lost, 0 after 1), +0.19 V
     - fail 32/192 (32 lost, 0 after 1), +0.21 V
     - pass, 3.58 ns, +0.87 V
   * - 1
     - column 1 to 0
     - fail 96/160 (64 late; 32 lost, 0 after 1), +0.16 V
     - fail 32/160 (32 lost, 0 after 1), +0.19 V
     - pass, 3.58 ns, +0.86 V
   * - 1
     - port 1 read of the word written
     - fail 64/160 (32 late; 32 lost, 0 after 1), +0.17 V
     - fail 32/160 (32 lost, 0 after 1), +0.18 V
     - pass, 3.59 ns, +0.85 V

``s_en`` rose after the falling edge at these times:

======  ================  ================  ====================================
Corner  Port 0 (ns)       Port 1 (ns)       Against the wired netlist (ns)
======  ================  ================  ====================================
ss      8.76 to 8.84      9.40 to 9.51      2.5 and 2.7 later
tt      5.40 to 5.43      5.59 to 5.65      1.7 later
ff      3.93 to 3.96      3.98 to 4.03      1.3 later
======  ================  ================  ====================================

At 80 MHz the extracted macro reads right only at ff (1.49 ns of settle margin). At tt every value was right
but late: port 1's 1s were 0.6 V short of 90% at the capturing edge and 93 of port 0's 320 were 0.01 to 0.06 V
short. At ss ``s_en`` never fired, because the next rising edge came first, so no 1 was read at all.

At ss and 20 ns, port 0 read every pattern right, with its 1s settling only 0.12 ns before the window. The later
``s_en`` leaves the bitlines more time, and that outweighs the offset that the sense amplifier starts from. Port 1
needs more than the 10 ns low phase, so 288 of its 1s were late. It also lost 96 zeros, on the three reads that
changed all 32 bits from 1 to 0 (cycles 13, 15 and 29). On those the inputs split the right way by only 0.16 to
0.19 V when ``s_en`` rose (bit 1, 0.82 against 0.98 V) after starting 0.62 V apart the other way (1.60 against
0.99 V at the falling edge), and the latch kept the old value. That is the wired netlist's mechanism, on the
port and the data change where the wired netlist showed it worst. At 25 ns (``patterns-extracted-ss-25``) every 1 of both
ports came in time, with 2.63 ns (port 0) and 2.13 ns (port 1) of settle margin, and port 1 lost the same 96
zeros in the same three cycles. Its ``s_en`` came 60 to 90 ps earlier on those reads than on the others, as
port 0's did on the wired netlist. Release 1.3's three reads came out right on the extracted netlist at ss and
25 ns, from release 1.3's start and after a warm-up.


Runs
----

All runs used one ngspice thread each and at most four of the bench's processes at once, on a machine shared with
other work. Run time is the bench's wall time.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Netlist
     - Corner
     - Period (ns)
     - Options
     - Run time
     - Outcome
   * - ``read-ss-0.05``
     - wired
     - ss
     - 20
     - release 1.3's ``read_bench.py --clock-slew 0.05 --period 20``
     - 156 s
     - failed, second port 0 read wrong
   * - ``legacy-ss-20-cold``
     - wired
     - ss
     - 20
     - ``--pattern legacy --warmup 0``
     - 201 s
     - port 1 every 0 after 1 wrong
   * - ``legacy-ss-20-warm``
     - wired
     - ss
     - 20
     - ``--pattern legacy``
     - 410 s
     - port 1 every 0 after 1 wrong
   * - ``legacy-ss-20-slew0.05-cold``
     - wired
     - ss
     - 20
     - ``--pattern legacy --warmup 0 --clock-slew 0.05 --load-grid``
     - 199 s
     - port 0 second read wrong, port 1 every 0 after 1 wrong
   * - ``legacy-ss-20-slew0.05-warm``
     - wired
     - ss
     - 20
     - ``--pattern legacy --clock-slew 0.05 --load-grid``
     - 404 s
     - port 0 right after the warm-up, port 1 every 0 after 1 wrong
   * - ``legacy-ss-20-slew0.05-warm-restored``
     - wired
     - ss
     - 20
     - as above, ``--restore-mux-outputs``
     - 425 s
     - all right
   * - ``legacy-ss-20-warm-restored``
     - wired
     - ss
     - 20
     - ``--pattern legacy --restore-mux-outputs``
     - 457 s
     - all right
   * - ``patterns-wired-ss-12.5``
     - wired
     - ss
     - 12.5
     - runner
     - 1,400 s
     - every 1 failed
   * - ``patterns-wired-ss-20``
     - wired
     - ss
     - 20
     - runner
     - 1,746 s
     - 512 bits failed
   * - ``patterns-wired-tt-12.5``
     - wired
     - tt
     - 12.5
     - runner
     - 1,277 s
     - all right
   * - ``patterns-wired-tt-20``
     - wired
     - tt
     - 20
     - runner
     - 1,631 s
     - all right
   * - ``patterns-wired-ff-12.5``
     - wired
     - ff
     - 12.5
     - runner
     - 3,224 s
     - all right
   * - ``patterns-wired-ff-20``
     - wired
     - ff
     - 20
     - runner
     - 3,676 s
     - all right
   * - ``patterns-wired-ss-20-restored``
     - wired
     - ss
     - 20
     - ``--restore-mux-outputs``
     - 1,992 s
     - all right
   * - ``patterns-extracted-ss-12.5``
     - extracted
     - ss
     - 12.5
     - bench, ``--nodes extracted.json``
     - 2,673 s
     - every 1 failed, no ``s_en``
   * - ``patterns-extracted-ss-20``
     - extracted
     - ss
     - 20
     - bench, ``--nodes extracted.json``
     - 3,642 s
     - port 0 right, port 1 384 bits failed
   * - ``patterns-extracted-ss-25``
     - extracted
     - ss
     - 25
     - bench, ``--nodes extracted.json``
     - 4,198 s
     - port 0 right, port 1 96 zeros lost
   * - ``patterns-extracted-tt-12.5``
     - extracted
     - tt
     - 12.5
     - bench, ``--nodes extracted.json``
     - 2,606 s
     - 509 bits late
   * - ``patterns-extracted-tt-20``
     - extracted
     - tt
     - 20
     - bench, ``--nodes extracted.json``
     - 3,721 s
     - all right
   * - ``patterns-extracted-ff-12.5``
     - extracted
     - ff
     - 12.5
     - bench, ``--nodes extracted.json``
     - 5,986 s
     - all right
   * - ``patterns-extracted-ff-20``
     - extracted
     - ff
     - 20
     - ``run.py --netlist extracted --corners ff --periods 20 --reuse``, then ``--collect``
     - 6,790 s
     - all right
   * - ``legacy-extracted-ss-25-slew0.05-cold``
     - extracted
     - ss
     - 25
     - ``--pattern legacy --warmup 0 --clock-slew 0.05 --load-grid``
     - 522 s
     - all right
   * - ``legacy-extracted-ss-25-slew0.05-warm``
     - extracted
     - ss
     - 25
     - ``--pattern legacy --clock-slew 0.05 --load-grid``
     - 1,056 s
     - all right

The wired runs went through the runner. Their per-bit results were measured again with ``--measure-only`` after the
settle margin was limited to reads of 1, which changed no pass or fail.

.. code-block:: sh

   python3 char/patterns/run.py --corners ff,tt,ss --periods 20,12.5 --jobs 3

The ``legacy`` runs and the extracted runs called the bench directly, for example:

.. code-block:: sh

   python3 char/patterns/pattern_bench.py --corner ss --period 20 --netlist wired \
       --netlist-file build/char/netlist/wired_flat_ss.spice --devices build/char/netlist/devices_wired_ss.spice \
       --pattern legacy --warmup 0 --clock-slew 0.05 --load-grid --run legacy-ss-20-slew0.05-cold \
       --work build/char/patterns --output build/char/patterns/legacy-ss-20-slew0.05-cold.csv

Checks seen to fail
-------------------

The first ``legacy`` run named port 1's sense amplifier nodes under the wrong instance. ngspice stopped with
"Error: no such vector xsram.xbank0.xport_data1.xsense_amp_array0.xsa_d0.dint", and the bench exited 1 after
191 s with "pattern bench failed" and wrote no rows. A bench given 1 s stopped with "ngspice ran past 1 s" and no
rows. ``pattern_bench.py --corner typical`` stopped with "unknown corner 'typical', expected one of ss, tt, ff" and
exit 1, and ``run.py --corners ss,sf`` stopped the same way before any deck was written. With the write of cycle
28 taken out of a copy of the pattern, the coverage check stopped with "port 0: no read of the word just
written". ``run.py --netlist extracted`` in this checkout stopped with "no .../char/common/hoist_models.py"
(see Not done).

Not done
--------

- The extracted netlist was first run at ff at 80 MHz only. Its 20 ns run came later, in release 1.4's work
  (``patterns-extracted-ff-20``, 6,790 s): every bit read right, with at least 5.24 ns of settle margin and 1.29 V
  of split at ``s_en``, so ff reads right at both periods. ``run.py --collect`` then summarized every extracted
  run into the results file, whose earlier rows did not change.
- The extracted netlist names no latch node, so the mechanism's node voltages come from the wired netlist, and
  on the extracted one only bit 1's inputs were seen.
- Every pattern run used 0.155 ns of clock slew and 20 fF on every ``dout``. Release 1.3's slews and load grid
  were used for the ``legacy`` reads only.
- The pattern selects both ports in every cycle. The data banks are read only every other cycle, since the read
  alternates between the antennas, and a read after an unselected cycle was not in the pattern then. The section
  Reads after unselected cycles below adds it.
- Why ``s_en`` fires about 45 ps earlier on words of all zeros or all ones was not looked into.
- The runner's ``--netlist extracted`` needs ``char/common/hoist_models.py``, which comes with the extraction and
  is not in this checkout. The extracted runs called the bench directly, on models hoisted with that script.
- No fix was tried in the circuit. The restoring switch is a diagnostic, not a change to the kit's macro.

Reads after unselected cycles
-----------------------------

A port of the block that is not selected gets no clock edge, because its clock gate holds the macro's clock pin low.
After N unselected cycles the macro has seen a low phase of 6.25 ns plus N times 12.5 ns when the next rising edge
starts a read. Through that low phase the word line of the last row read stays open, its bitlines discharge to
0 V, ``s_en`` stays high, and the latch and ``dout`` hold the last word. The data banks are read like this all the
time, and the main pattern selects both ports in every cycle, so it never showed this read (the section Not done above).

The bench's ``idle`` pattern (its README, section Reads after unselected cycles) reads on both ports after one and
after three unselected cycles, in both columns, and every read turns all 32 bits against the last word read before
the pause. ``csb`` is high in the unselected cycles, as the wrapper drives it from the port's select, and the
address keeps its last value. It ran on the extracted netlist (the same copy as above, MD5
``1a4e55afb44b42d288553933891e9497``) at tt and ff at 80 MHz and at ss at 25 ns, since no ss read finishes at
80 MHz, and on the wired netlist at tt at 80 MHz. At ss the pause was therefore 12.5 ns plus N times 25 ns long.

No read after a pause came out wrong, and none was later than the back-to-back reads. At ff, and at ss at 25 ns,
every read of both ports was right. At tt at 80 MHz every value was right, but port 1's 1s and 10 or 11 of port 0's
32 came after the capturing edge, as the extracted macro's back-to-back reads do at tt (section Results on the
extracted netlist). On the wired netlist at tt every read was right.

Each cell gives the outcome over the bits of the class, the worst level margin of a bit and the worst settle margin
of a 1 (see the bench's README). Late bits had the right value within 1 ns after the capturing edge. The warm-up
rows are the back-to-back reads of the same transient, which at tt hold no 1 after a 0.

.. list-table:: Extracted netlist, reads after unselected cycles
   :header-rows: 1

   * - Port
     - Class
     - tt, 12.5 ns
     - ff, 12.5 ns
     - ss, 25 ns
   * - 0
     - after 1 unselected cycle, column 0
     - 10/64 late, -0.020 V, -0.01 ns
     - pass, +0.195 V, 1.52 ns
     - pass, +0.160 V, 2.72 ns
   * - 0
     - after 1 unselected cycle, column 1
     - 11/64 late, -0.020 V, -0.01 ns
     - pass, +0.195 V, 1.52 ns
     - pass, +0.160 V, 2.72 ns
   * - 0
     - after 3 unselected cycles, column 0
     - 10/64 late, -0.020 V, -0.01 ns
     - pass, +0.195 V, 1.52 ns
     - pass, +0.160 V, 2.72 ns
   * - 0
     - after 3 unselected cycles, column 1
     - 11/64 late, -0.020 V, -0.01 ns
     - pass, +0.195 V, 1.52 ns
     - pass, +0.160 V, 2.72 ns
   * - 0
     - warm-up, back-to-back
     - pass, +0.047 V, 0.03 ns
     - pass, +0.195 V, 1.56 ns
     - pass, +0.160 V, 2.73 ns
   * - 1
     - after 1 unselected cycle, column 0
     - 32/64 late, -0.533 V, -0.14 ns
     - pass, +0.195 V, 1.53 ns
     - pass, +0.160 V, 2.22 ns
   * - 1
     - after 1 unselected cycle, column 1
     - 32/64 late, -0.535 V, -0.14 ns
     - pass, +0.195 V, 1.53 ns
     - pass, +0.160 V, 2.22 ns
   * - 1
     - after 3 unselected cycles, column 0
     - 32/64 late, -0.532 V, -0.14 ns
     - pass, +0.195 V, 1.53 ns
     - pass, +0.160 V, 2.22 ns
   * - 1
     - after 3 unselected cycles, column 1
     - 32/64 late, -0.535 V, -0.14 ns
     - pass, +0.195 V, 1.53 ns
     - pass, +0.160 V, 2.22 ns
   * - 1
     - warm-up, back-to-back
     - 64/128 late, -0.549 V, -0.14 ns
     - pass, +0.195 V, 1.55 ns
     - pass, +0.160 V, 2.22 ns

A passing bit's level margin is the full 10% of the supply, so at ff and ss the settle margin is the figure that
tells the classes apart. Every late bit at tt is a 1, and the 0s kept the full 0.18 V. In the main
pattern at tt the 1s that follow a 0 were later still, down to -0.061 V and -0.03 ns on port 0 and -0.682 V and
-0.17 ns on port 1.

The pause changes the state in which the read starts, but the precharge undoes it. At the rising edge after a
pause the bitline that the last read discharged was at 0 V, against up to 0.16 V after a back-to-back read. At
the falling edge, after the precharge, the lowest of the probed bitlines was within 0.02 V of its level in the last
two warm-up reads at every corner (tt, port 1: 1.674 to 1.677 V against 1.690 and 1.691 V). The low input of bit
1's sense amplifier was within 0.005 V of a back-to-back read from the same value, and ``s_en`` rose within
0.01 ns of the back-to-back reads. The split of the inputs when ``s_en`` rose was no smaller than in the main
pattern for the same data change (ss, port 1, 0 after 1: 1.03 V against 0.18 V). One and three unselected cycles
gave the same figures to within 0.005 ns and 0.005 V. Since the bitline is already at 0 V after one cycle, we expect
no change from a longer pause either. One diagnostic run at ss and 25 ns, with the idle pattern's warm-up followed by
20 unselected cycles, a read of 1 after 0 on both ports, 20 more and a read of 0 after 1 (a low phase of 512.5 ns),
read every bit right with the same settle margins (2.72 and 2.22 ns) and ``s_en`` times as after one cycle. Its
pattern is not one of the bench's.

Port 1's reads that turn all 32 bits from 1 to 0 were right at ss here, in the warm-up's back-to-back read (cycle 2)
as after the pauses, with 1.03 V of split. The main pattern at 25 ns lost three such reads (cycles 13, 15 and 29)
and read its four others right (cycles 17, 19, 21 and 24). In each of the three that it lost, port 0 read the same
row in the same cycle (bench addresses 5 and 4, 6 and 7, 6 and 6), and in none of the four others did it. The idle
pattern never reads one row on both ports at once. A second diagnostic run at ss and 25 ns, outside the bench's
patterns, read back to back after the same warm-up and turned all 32 bits from 1 to 0 on port 1 five times. The
three reads with port 0 on the same row (port 0 and port 1 at bench addresses 5 and 4, 6 and 7, 5 and 4) lost all 32
zeros, with 0.17 to 0.18 V of split when ``s_en`` rose and ``s_en`` 0.05 ns early. The two with port 0 on another
row (6 and 4, 5 and 7) read right with 1.04 to 1.05 V of split. In these runs the loss at ss needed both ports on
one row, rather than following the data alone. This was not followed further here.

.. list-table:: Runs of the reads after unselected cycles
   :header-rows: 1

   * - Run
     - Netlist
     - Corner
     - Period (ns)
     - Run time
     - Outcome
   * - ``idle-extracted-tt-12.5``
     - extracted
     - tt
     - 12.5
     - 2,336 s
     - values right, 170 bits late
   * - ``idle-extracted-ff-12.5``
     - extracted
     - ff
     - 12.5
     - 3,317 s
     - all right
   * - ``idle-extracted-ss-25``
     - extracted
     - ss
     - 25
     - 3,732 s
     - all right
   * - ``idle-wired-tt-12.5``
     - wired
     - tt
     - 12.5
     - 1,146 s
     - all right

The extracted runs went through the runner in two calls, ff and ss first and tt once the smoke run below had
finished, three ngspice processes at once with one thread each. ``--collect`` then wrote the summary of all three
into ``char/patterns/results/patterns_extracted_idle.csv``:

.. code-block:: sh

   python3 char/patterns/run.py --pattern idle --netlist extracted \
       --extracted build/char/netlist/extracted.sp --runs ff:12.5,ss:25 --jobs 2
   python3 char/patterns/run.py --pattern idle --netlist extracted \
       --extracted build/char/netlist/extracted.sp --runs tt:12.5 --jobs 1
   python3 char/patterns/run.py --pattern idle --netlist extracted \
       --extracted build/char/netlist/extracted.sp --runs tt:12.5,ff:12.5,ss:25 --collect

The wired run wrote ``patterns_wired_idle.csv`` with ``--pattern idle --runs tt:12.5``. Before it, a smoke run of
the wired netlist at tt with the time step capped at 200 ps (``CHAR_MAX_STEP_PS=200``) in place of 50 ps took
587 s and lost 192 bits, on reads after a pause and on the first warm-up read. At 50 ps the same deck read every
bit right, so the cap of 50 ps must stay for these benches, and no figure here comes from the smoke run.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run on a bad input through the bench's own entry point, with ``--measure-only`` on the smoke run's
waveforms where a waveform was needed.

- With port 0's last read of the pattern taken out, the coverage check stopped with "port 0 read after 3 unselected
  cycles, column 0: no 0 after 1 on bits" and the list of all 32 bits, and exit 1.
- With ``clk0`` held high through the first unselected cycle of the waveform, the bench stopped with "clk0 leaves
  low in unselected cycle 4, at 53.500 ns" and exit 1.
- With ``0xFFFF0000`` expected from port 0's read of ``0xFFFFFFFF`` in cycle 9, bits 0 to 15 of that read failed
  at -1.620 V, where the same waveform had passed every bit.
- With a write put before the first pause, the bench stopped with "cycle 5: port 0 pauses after a write, which no
  class covers" and exit 1.
- ``run.py --runs tt`` stopped with "expected corner:period pairs", and ``--runs sf:25`` with "unknown corner
  'sf'", before any deck was written.
- A bench called directly with a relative ``--work`` ran its transient for 2,099 s and left no waveform, since
  ngspice runs in the deck's folder and wrote to a folder below it that did not exist, without an error. The bench
  then stopped with a Python traceback. It now makes the folder absolute, and ``--measure-only`` on a run without a
  waveform stopped with "no waveform .../missing.dat, see .../missing.log" and exit 1. The runner always passed
  absolute paths, so no run of this record was affected.

Not done
~~~~~~~~

- The extracted netlist was not run at ss at 80 MHz with this pattern, since its back-to-back reads already miss
  there, nor at a long period at tt and ff.
- Pauses longer than three cycles were run only once, at ss, for 20 cycles, although a data bank can stay
  unselected for far longer.
- Both ports pause in the same cycles. A pause on one port while the other reads was not run.
- A pause after a write on port 0 is not a class of the bench.
- Every run used 0.155 ns of clock slew and 20 fF on every ``dout``.
- The extracted netlist names no latch node, so the latch itself was not seen through the pause on it.
