Lugworm-CE integration notes
============================

Lugworm-CE is one flat hard block, ``lugworm``, on sky130hd, with ten 256x32 SRAM macros inside it. It sits once on
the chip, on the baseband spine, between the FFT and the soft demapper. These notes give what a chip team needs to
place it, feed it, time it and change it after release. The function and the ports are in the Lugworm-CE
specification and the Lugworm-CE interface. Every figure below is from release 1.0, run G in the runs folder's table
of runs (``make signoff`` from a clean checkout of the release commit), unless another run is named.

Release 1.8
-----------

Release 1.8 changes nothing that a top sees: the layout, the views, the pins and the function at the ports are
release 1.7's, file for file (run R9). The interface now states one more limit of the cycles in which the register
file leaves reset. A packet whose first tone is accepted less than 85 ns after ``presetn`` ends may take the
defaults, even though a ``CONFIG`` write has already completed, because the core sees the register file's reset
until up to 90 ns after it ends. A top that writes ``CONFIG`` right after ``presetn`` should start the packet that
needs the write at least 85 ns after ``presetn`` ends (interface, Where requests meet).

Release 1.7
-----------

Release 1.7 changes what a packet takes from ``CONFIG`` around ``presetn``, and nothing else at the ports. The
register file's reset held the core's configuration fetch until ``presetn`` ended, so a packet that started during
the reset kept the previous packet's configuration, and the late answer could change the configuration in the
middle of a packet. Now the core answers its own fetch with the defaults while the register file is in reset, and
takes an answer only during a packet's training symbol (specification, Resets; interface, Where requests meet). A
top that pulses ``presetn`` alone while traffic runs sees every packet that starts during the reset run with the
defaults, which ``CONFIG`` then reads.

The RTL change is small, but synthesis and the layout ran again from the start, so the layout is new. Pins,
outline and power grid are release 1.6's (``make signoff`` compares the abstract with release 1.2's), and the SRAM
views are release 1.6's. Figures of release 1.7 are from run R6 in the runs folder's table of runs (run record
Release 1.7); every figure through a macro is an estimate.

- The read paths miss setup by 3.23 ns at ss, 1.89 ns at tt and 0.28 ns at ff, and the pulse width at the macros'
  clock pins misses by 3.63 ns at ss and 0.29 ns at tt. Sign-off's pulse width gives the worst pin a low phase of
  6.42 ns at ss and 6.32 ns at tt, so this layout's tree takes nothing from the 50% clock's low phase, and a top
  needs the macro's own period there: 21.12 ns at ss, 13.88 ns at tt and 10.54 ns at ff. The read paths would meet
  setup at 18.96 ns at ss, 16.29 ns at tt and 13.07 ns at ff (12.5 ns and twice the miss, not timed at those
  periods). A top that must read the macros therefore needs 21.12 ns at ss, 16.29 ns at tt and 13.07 ns at ff.
- Every path that does not start at a macro meets setup (+1.389 ns at ss, sign-off's endpoint table) and hold
  (+0.470, +0.204 and +0.108 ns at ss, tt and ff). Hold at the macro inputs is +0.835, +0.349 and +0.160 ns.
- The data symbols' pilot rule is the OFDM PHY's and is unchecked against the NGV-Data field of IEEE Std
  802.11bd-2022 (specification, Known sequences). A top's receiver must see its pilots as that section states, or
  the tracker's phase estimate and every residual correction are wrong.

Release 1.6
-----------

Release 1.6 keeps the function at the ports, the pins and the outline (``make signoff`` compares its abstract with
release 1.2's). What changes for a top is the macro's timing, and with it the layout. The SRAM views now come from
the macro as its layout draws it: the extracted netlist with the macro's supply nets and every transistor's source
contact (run record SRAM read on the drawn netlist). Synthesis reads the views, so the layout is new from synthesis
on and was closed again on them. Figures of release 1.6 are from run R3 in the runs folder's table of runs (run
record Release 1.6); every figure through a macro is an estimate. What follows is a finding on the memory release's
macro, ``sky130_sram_1kbyte_1rw1r_32x256_8``, as much as on the block.

- The macro as drawn does not meet an 80 MHz clock at ss or at tt. Its read ends up to 12.56 ns after the falling
  edge at ss, 8.65 ns at tt and 6.75 ns at ff, and it needs a low phase of 10.06 ns at ss, 6.61 ns at tt and
  5.01 ns at ff. With 5% on both phases and the bit line coupling's 9.19% on the high phase, the macro needs a
  50% clock of at least 21.12 ns (47.3 MHz) at ss, 13.88 ns (72.0 MHz) at tt and 10.54 ns (94.9 MHz) at ff, each read right
  once at that period. The block's tree takes up to 0.35 ns from the low phase at the worst pin at ss and 0.21 ns at
  tt (sign-off's pulse width in run R3), which a top adds to the period.
- The read paths miss setup at every corner, by 3.68 ns at ss, 2.15 ns at tt and 0.47 ns at ff (run R3), since the
  read ends after the capture registers' clock edge. The capture registers cannot be clocked later: their own paths
  then miss by as much (run record Release 1.6, trial T3). A read path runs over half a cycle, so it gains half of
  any period added: with this block's capture registers the read paths would meet setup at 19.86 ns at ss, 16.81 ns
  at tt and 13.44 ns at ff (12.5 ns and twice the miss; the block was not timed at those periods). A top that must
  read the macros at a corner therefore needs the larger of that period and the macro's own with the tree's loss:
  21.82 ns at ss, 16.81 ns at tt and 13.44 ns at ff. The pulse width at the macros' clock pins misses at ss and
  tt. All five stay on the pending list as misses of the memory release; every path that does not start at a macro
  meets setup and hold at every corner.
- The cause, for the memory release's owners: with the supply nets' resistance alone the macro misreads at tt at
  80 MHz, and with the source contacts alone it reads right (run record The drawn contacts and the supply split at
  tt). The kit's layout also draws one 0.17 um contact on each source and drain strip of every generated
  transistor cell, up to the 7 um fingers of the word line drivers; those contacts alone make every 1 late by up to
  0.41 ns at tt but read right.
- The read data now stay valid long after the next selected rising edge (at least 10.0 ns at ss, 7.3 ns at tt, 5.7
  ns at ff), so hold on the read paths has several nanoseconds to spare. Their edge is up to 3.23 ns at ss, 2.87 ns
  at tt and 2.36 ns at ff, over the constraints' 0.75 ns, as before a pending item.
- Release 1.5's figures that changed: setup at tt and ff (met before, +1.29 and +2.05 ns), the pulse width at tt
  (met before), the read data slews, and the figures of the new layout in the README. The insertion delays and port
  budgets below are release 1.0's unless a later run is named, and were not measured again.

Release 1.5
-----------

Release 1.5 changes nothing that a top sees: the layout, the views, the pins, the outline and the function at the
ports are release 1.4's, file for file (run R1 in the runs folder's table of runs rebuilt them from a clean
checkout, run record Release 1.5). It settles two questions about the macro at ss.

- 80 MHz at ss is a listed miss of the block, now final after three courses (run record SRAM read at ss: the third
  course of release 1.5). The third course, a shaper that delays the SRAM clock's rising edge, cannot serve: once
  both phases are short in every cycle, no split of the 12.5 ns period reads right at ss on the extracted netlist.
  The nearest right split is a high phase of 3.2 ns with a low phase of 9.4 ns, a period of 12.6 ns, before any
  margin. The macro needs a low phase of 8.41 ns when its high phase is at least about 4.3 ns. With the block's
  50% duty clock its worst pin gets half the period less 0.44 ns at ss, so a chip that must run at ss needs a
  period there of at least 18.54 ns (53.9 MHz) for 5% of margin on the macro's figures and 19.38 ns (51.6 MHz) for
  10%. With the bounds on what the extracted netlist leaves out, the margin on the low phase is 25.7% and the period
  22.02 ns (45.4 MHz). Those periods come from the pulse width alone; the read paths were not timed at them.
- The supplies' resistance inside the macro, with the source contacts as the kit's layout draws them, slowed the macro
  at ss by 1.73 ns on the low phase and 2.04 ns on the high phase (run record SRAM margin at ss: what the extracted
  netlist leaves out). It is in no view. With it the macro also misreads at tt at 80 MHz with the 50% clock and reads
  right at a 15 ns period (same record, section The supply case at tt and ff). The case is a bound, but the single
  source contacts are drawn in the kit's layout, so a top that counts on tt should treat the block's tt figures
  through the macros as optimistic until the macro's supply and contacts are characterized.
- The loss of port 1's all-bit 1-to-0 reads at ss, which release 1.4 saw only while port 0 read the same row,
  does not concern the block: no macro ever has port 1 read a row that port 0 selects in the same cycle. Each SRAM
  wrapper asserts this in every RTL simulation (run record One row on both ports of the SRAM macros). A top that
  reuses the wrapper elsewhere inherits the assertion.
- The memory release's other 256x32 dual-port macro is no way out: its netlist has the same replica timing, sense
  amplifier, precharge and array, with narrower control drivers.
- The SRAM views carry the macro's minimum phases each measured with the other phase long. They hold for the
  block's 50% duty clock at tt and ff, and they do not hold for a clock whose phases are both short.

Release 1.4
-----------

Release 1.4 keeps release 1.2's function at the ports, its pins and its outline; ``make signoff`` compares its
abstract LEF with release 1.2's (``views_1_2/``). What changes for a top is the macro's timing. Every path through the
ten macros is now timed on corner views measured on a netlist extracted from the kit's layout with resistance and
capacitance on the read path (specification, SRAM timing), and the layout is closed on them. Figures of release 1.4
are from run O in the runs folder's table of runs (run record Release 1.4). Every figure through a macro is an
estimate, since the extracted netlist still leaves out the macro's supply resistance and line coupling. What follows
is a finding on the memory release's macro, ``sky130_sram_1kbyte_1rw1r_32x256_8``, as much as on the block.

- At ss 1.60 V 100 C the macro's read does not fit an 80 MHz clock at any duty cycle. Port 0's sense enable
  fires 8.84 ns after the falling edge, and the macro needs a low phase of at least 8.41 ns and a high phase of
  at least 3.05 ns. With 10% added to each, the two phases take 12.6 ns of the 12.5 ns period, and with the
  block's 50% duty clock the macro would need a period of at least 18.5 ns at ss. 80 MHz at ss is a listed miss of
  the block: sign-off reads setup -1.40 ns at ss on the 384 read data paths and a pulse width 2.60 ns short at the
  macros' clock pins, and both stay pending. Every path that starts elsewhere than a macro meets setup at ss with
  about 1.5 ns to spare, and shift at ss meets everything.
- At ss the macro also reads some data changes wrong at long periods: on the extracted netlist at a 25 ns period
  port 1 loses every read that turns all 32 bits from 1 to 0. The NMOS column multiplexer precharges the sense
  amplifier's inputs only to about 1.0 V, while the latch holds the side it read last at the supply, so each read
  starts biased towards the previous value (run record SRAM read patterns and the ss misread). In the runs so far
  such reads were lost only while port 0 read the same row in the same cycle, so a top or a later release may avoid
  them by keeping the two ports of a macro off one row, which the block does (release 1.5). Reads after
  unselected cycles, which the data banks see, read right at ss and ff. A chip that must work at ss needs a slower
  clock there in any case, since the phases do not fit.
- At tt and ff the block meets every timing figure: setup +1.29 ns at tt and +2.05 ns at ff, hold +0.21 ns and
  +0.10 ns, and the macros' clock pins get at least their measured minimum phases plus 10%. At tt the read data
  settle about 5.4 to 5.7 ns after the falling edge, so the margin inside the low phase is thin.
- The read data leave with a slow edge on the extracted netlist, 1.4 to 2.3 ns at ss, 1.3 to 1.6 ns at tt and 1.1
  to 1.3 ns at ff, since ``dout`` follows the discharging bit line before the sense amplifier latches. Sign-off's
  slew check holds those pins open against the constraints' 0.75 ns at every corner. Each drives one sink fixed
  within 7 um of the pin.
- The SRAM clocks are not shaped. They keep the 50% duty cycle of ``clk``, so a top needs no figure for a shaper.
- A top that times the block flat reads the same three SRAM views as the block (``build/full/sram``), not the kit's
  typical view, and keeps the 10% derate on the macro's delays.

Release 1.3
-----------

Release 1.3 keeps release 1.2's function at the ports, its pins and its outline; ``make signoff`` compares its
abstract LEF with release 1.2's (``views_1_2/``). What changes for a top is the timing inside. Every path through the
ten macros is timed on corner views measured in SPICE (specification, SRAM timing), and the data buffer registers
each bank's read data beside the bank (specification, Data buffer). Figures of release 1.3 are from run M2 in the
runs folder's table of runs (run record Release 1.3). Every figure through a macro is an estimate on the wired
netlist, scaled at ss, and release 1.4's extracted netlist showed the ss figures to be optimistic.

- The macros' read access on the wired netlist is 2.6 to 2.9 ns at ff, 3.7 to 4.1 ns at tt and about 6.3 to 6.9 ns
  at ss, where the kit's view gave 0.34 to 0.48 ns. The block meets 80 MHz at ss on those figures because its
  capture registers clock up to about 3.5 ns after the macro's pin at ss, inside the time the
  macro keeps its read data. The read itself must still end before that edge: at ss the wired netlist's sense
  enable fires 0.03 ns before it, and a read after a column change came out wrong there. A top that runs the block
  at ss should take 80 MHz as unproven until the macro's extracted layout is simulated.
- The macros' read data pins leave with the macro's own edge, up to about 1.3 ns at ss, which sign-off's slew check
  holds open against the constraints' 0.75 ns. Each drives one sink fixed within 7 um of the pin.
- A top that times the block flat reads the same three SRAM views as the block (``build/full/sram``), not the kit's
  typical view.

Release 1.2
-----------

Release 1.2 has release 1.1's function, ports, pins and outline, implemented anew from the RTL with clock gating
to save power (specification, Clock gating). Its abstract LEF has the same outline and the same pin shapes on the
same layers as release 1.1's; only the antenna figures and the obstructions inside the block differ, so a top
reads the new abstract, GDS, netlist, timing views and SPEFs from ``views/`` and the build. Figures of release 1.2
are from run K in the runs folder's table of runs (run record Release 1.2).

- The ``clk`` tree is built from buffers and inverters and reaches the registers about 0.8 ns sooner at the slow
  corner than in release 1.1. The timing views carry the new latencies, so a top's own budgets to the block's
  ports change with them.
- Each SRAM port's clock is gated on its select. In ``shift`` every gate is open, as before, so the macros are
  clocked in shift as in release 1.1.
- The block holds 528 spare cells in 66 clusters of eight, 1.0% of its 52,773 logic cells at global placement.
  Spare flops hang only on leaves of the ``clk`` tree with no clock gate above them.

Release 1.1
-----------

Release 1.1 limits the oscillator correction word to the 12-bit signed range. ``osc_word`` still carries 16 bits,
sign-extended from bit 11, so its value lies between -2,048 and +2,047 units of 2^-16 turn per symbol (about
+-7.8 kHz at 20 MHz and +-3.9 kHz at 10 MHz), where release 1.0 sent up to +-32,767. A front end that takes a step
of at most 12 bits can take every word as it comes. Within the specification's offsets every word lies inside the
new range, so both releases send the same words there. Ports, pins, outline, registers, latency and throughput are
those of release 1.0.

The change was made on release 1.0's routed layout with spare cells, so only wiring on li1 to met4 and their cuts
changed, and every cell stands where it stood (the run record Release 1.1 ECO). A top that holds release 1.0 keeps
its abstract LEF, which is the same file, and reads again the GDS, the final netlist, the timing views of both
modes and the SPEF of each corner. The port budgets and each mode's constraints are unchanged in content; the
reference register that the written constraints name for the port delays may differ, so take them from
``views_1_1/``.

Hand-off views
--------------

``make handoff`` builds the views from the final layout of ``make signoff`` into ``build/full/handoff`` and checks
them, and ``make release-views`` copies the text views into ``views/``, where sign-off compares them with the ones
that its own run has just built. The GDS, the routed database, the final netlist and the parasitics are not
committed; ``views/release.txt`` gives the size and SHA-256 of each. A rebuild from a clean checkout at 8 threads
gave the same bytes in every view, the GDS, the database and the SPEFs included (the run record Release 1.0).

Release 1.1 has the same set of views. ``make handoff-eco`` builds them with the same rules and scripts from the
ECO's final layout, the eco variant of the build, into the build folder's ``eco/handoff``. Then
``make release-views-eco`` copies the text views and ``release.txt`` into ``views_1_1/``. The ECO changes metal
only, so its abstract must equal release 1.0's byte for byte, and ``make handoff-eco`` fails if it does not. A top
that already holds release 1.0's abstract keeps it and takes release 1.1's timing views, constraints, netlist,
parasitics and GDS.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``lugworm.gds``
     - the final layout, with the SRAMs' layout merged in and drawing metal under every pin shape
   * - ``lugworm.odb``
     - the routed database, in the router's own format; OpenROAD reads the final DEF instead
   * - ``lugworm.lef``
     - the abstract: outline, pins with their antenna values, and obstructions
   * - ``lugworm_func_CORNER.lib``, ``lugworm_shift_CORNER.lib``
     - one timing view for each mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, as one cell ``lugworm``
   * - ``lugworm_CORNER.spef``
     - the parasitics of the final layout at each corner
   * - ``lugworm.v``
     - the final netlist, with scan, the clock trees and the spare cells
   * - ``lugworm_func.sdc``, ``lugworm_shift.sdc``
     - each mode's constraints as the final layout resolves them, without the helper script

The parasitics are extracted by OpenROAD from the final DEF with the kit's rules for each corner (maximum RC at ss,
nominal at tt, minimum at ff) and its via resistances, as sign-off extracts them. Each timing view comes from a
session that loads one corner and one mode only, because with a second corner loaded the fast view would take the
slow clock-to-output and hide hold misses at the top. The views are written without the boundary's driving cell, so
that the top's own drivers take its place. With that driver in place, the sessions that write the views read the
same worst slack as sign-off to within 1 ps at every corner in both modes; without it, setup reads up to 0.077 ns
and hold up to 0.035 ns worse. That is the one modelling difference between the views and sign-off (the run record
Hand-off timing against sign-off, on run D's layout). The router's own extraction, which the views used before, read
7% more capacitance and 0.29 ns less setup slack at the slow corner.

Load one view per corner, of the mode being timed. Each arc with an ``sdf_cond`` holds the early time, so the timer
takes it for hold. The clock-to-output arcs carry no on-chip variation of their own while the input checks do, so
the top applies the same 5% derates on cell and net delays that sign-off uses. Read so at a small top, the
functional views at ss and ff gave each port's slack within 10 ps of flat timing of the block, or more pessimistic,
and never more than 0.5 ps better. The views hold the clock insertion delay from each clock port to the registers. A
top timed flat instead reads ``lugworm.v`` with a SPEF and the mode's SDC file, whose port delays count from a named
register clock pin.

Outline and pins
----------------

The die is 2,900.30 by 1,942.08 um, with its origin at the lower left, and the LEF has the same size. The core lies
10.12 um inside the die at the west and east and 10.88 um inside at the south and north. Signal pins are 0.28 by 2.0
um on met2 at the north edge, 9.2 um apart, and 2.0 by 0.3 um on met3 at the west edge, 6.8 um apart. There are 98
pins on the north edge and 99 on the west edge, and none on the south or east edges.

.. list-table:: North edge, west to east, each bus LSB first
   :header-rows: 1

   * - Group
     - Pins
     - First and last pin centre (x, um)
   * - FFT stream
     - ``in_valid``, ``in_ready``, ``in_i``, ``in_q``, ``in_ant``, ``in_tone``, ``in_type``, ``in_last``
     - 559.13 to 881.13
   * - Demapper stream
     - ``out_valid``, ``out_ready``, ``out_i``, ``out_q``, ``out_csi``, ``out_tone``, ``out_last``
     - 1,247.75 to 1,652.55
   * - Oscillator word
     - ``osc_valid``, ``osc_word``
     - 2,126.35 to 2,273.55

.. list-table:: West edge, north to south, each bus LSB first
   :header-rows: 1

   * - Group
     - Pins
     - First and last pin centre (y, um)
   * - APB
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``
     - 1,900.26 to 1,369.86
   * - Clock, reset and test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1,363.06 to 1,233.86

The LEF blocks every layer from the wells to met5 over the whole outline, and the pins lie over that blockage. The
top therefore routes nothing across the block and reaches each signal pin from outside its edge.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, which are the net names in the layout and the pin names
in the LEF. The standard cells' ``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` are joined to these
nets inside the block. Both supply pins are the grid's horizontal met5 straps, 1.6 um wide, which run from x = 10.12
to x = 2,890.18 um. Each net has a strap every 27.2 um, and the two nets alternate 13.6 um apart, with 70 straps of
``VDD`` and 71 of ``VSS``. met5 is the kit's top metal, so a top reaches the straps only at their ends, on the
block's west and east core edges.

.. list-table:: Static drop per rail, 5 mW for each SRAM
   :header-rows: 1

   * - Feed
     - Load
     - ``VDD``
     - ``VSS``
   * - Every met5 strap along its whole length (sign-off)
     - 125.1 mW, bench workload
     - at most 0.72 mV, 0.04%
     - at most 0.72 mV, 0.04%
   * - Both ends of each met5 strap only
     - 125.1 mW, bench workload
     - 6.98 mV, 0.39%
     - 7.22 mV, 0.40%

The second row is what a top sees: 140 sources on ``VDD`` and 142 on ``VSS``, one at each strap end, at the typical
corner with each instance at the power that sign-off's power check found on the bench's workload. The worst points
are the supply pins of the two SRAMs at the centre of the rows, furthest from either end; most of the drop is along
the met5 straps themselves. On the timer's default activity (317.5 mW on run D's layout) the end-fed drop was 1.43%
on ``VDD`` and 1.39% on ``VSS`` (the run record Supply feed at the strap ends and decap capacitance). The top's own
drop up to the strap ends adds to the block's, within the specification's 3% per rail. ``make ir-strap-ends
POWER_LAYOUT=FOLDER`` repeats the analysis on a final layout. The SRAMs have typical views only, so the power and
both drops are estimates.

Decap cells
-----------

After routing, every free run of three sites or more holds one of the kit's decap cells, largest first, and the one-
and two-site gaps plain fill. The release holds 237,616 decap cells, 9.36 nF between ``VDD`` and
``VSS``, at the capacitance below, which was simulated at 1.8 V, tt and 25 C from the kit's netlists and models
(``scripts/decap_capacitance.py``). A placement change after release removes decap cells where it needs sites.

.. list-table:: Decap cells
   :header-rows: 1

   * - Cell
     - Width (um)
     - C (fF)
     - C per width (fF/um)
     - In the release
   * - ``sky130_fd_sc_hd__decap_3``
     - 1.38
     - 6.77
     - 4.91
     - 34,988
   * - ``sky130_fd_sc_hd__decap_4``
     - 1.84
     - 11.78
     - 6.40
     - 8,887
   * - ``sky130_fd_sc_hd__decap_6``
     - 2.76
     - 21.75
     - 7.88
     - 7,937
   * - ``sky130_fd_sc_hd__decap_8``
     - 3.68
     - 31.74
     - 8.62
     - 37,857
   * - ``sky130_fd_sc_hd__decap_12``
     - 5.52
     - 51.70
     - 9.37
     - 147,947

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Use
   * - ``clk``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - the core and the SRAMs
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - the APB register file, asynchronous to ``clk``

Both resets are active low and assert asynchronously. Each is released through a two-flop synchronizer in its own
domain, so its minimum low time is set by that synchronizer (specification, Resets).

.. list-table:: Resets
   :header-rows: 1

   * - Port
     - Minimum low time
     - Domain
   * - ``rst_n``
     - 2 cycles of ``clk`` (25 ns)
     - core
   * - ``presetn``
     - 2 cycles of ``pclk`` (40 ns)
     - register file

Each tree starts at its port on the west edge. The table gives the insertion delay from a sharp edge at the port,
with extracted parasitics, to the earliest and latest register, the spread between them, and the SRAM clock pins
(the project's figures check), and sign-off's mean arrival at the registers with the ``buf_4`` driver at the port.
The latest ``clk`` registers are the read mux's capture registers, each group behind a delay cell, which are clocked
later on purpose because the SRAMs' read data arrives after the falling edge (specification, Clocks and modes); they
make most of the spread. Every SRAM clock pin arrives before the earliest capture register.

.. list-table:: Clock insertion delay and skew
   :header-rows: 1

   * - Corner
     - ``clk`` registers
     - ``clk`` spread
     - SRAM clock pins
     - ``clk`` mean (sign-off)
     - ``pclk`` registers
     - ``pclk`` mean (sign-off)
   * - ss_100C_1v60
     - 2.90 to 4.58 ns
     - 1.68 ns
     - 2.82 to 3.94 ns
     - 3.34 ns
     - 1.12 to 1.26 ns
     - 1.23 ns
   * - tt_025C_1v80
     - not measured
     - not measured
     - not measured
     - 1.84 ns
     - not measured
     - 0.69 ns
   * - ff_n40C_1v95
     - 1.13 to 1.75 ns
     - 0.62 ns
     - 1.15 to 1.55 ns
     - 1.22 ns
     - 0.43 to 0.50 ns
     - 0.46 ns

A top that balances its own registers against the block's aims its ``clk`` tree at the sign-off means, and its flat
timing shows what remains. The worst clock pin slew at the typical corner is 111.7 ps against sign-off's 150 ps (the
run record Clock pin slew and a trial of a clock trunk gives the causes that were cured).

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers, and the minimum delay is 0 on every
port. The block meets these budgets at every corner in run G.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - FFT stream (``in_*``), ``in_ready``
     - ``clk``
     - 5.6 ns
     - 5.6 ns
   * - Demapper stream (``out_*``), ``out_ready``
     - ``clk``
     - 6.2 ns
     - 6.2 ns
   * - Oscillator word (``osc_valid``, ``osc_word``)
     - ``clk``
     - none
     - 5.0 ns
   * - APB
     - ``pclk``
     - 9.0 ns
     - 9.0 ns

In shift mode every port has 16 ns each way, 40% of the shift period, on ``clk`` or on ``pclk`` as its chain or
interface. In the functional mode, where the scan ports carry nothing, ``scan_in`` and ``scan_out`` are each bound
to one ``clk`` period, and ``rst_n`` and ``presetn`` reach their synchronizers within one period of their clock.

The budgets assume that the spine drives each input from a ``sky130_fd_sc_hd__buf_4`` and loads each output with 10
fF beside the edge. Both the constraint files and sign-off use these, and the timing views leave the driver out, so
the top must supply its own and keep the load on each output near 10 fF or time the difference.

Scan
----

Every flop is a scan flop, on eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold 1,380
``clk`` flops each and chain 7 holds the 72 ``pclk`` flops of the register file, so no chain mixes clocks and none
needs a lockup latch (the run record Own checks). Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``.

Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` both at 1. ``scan_en`` selects the scan data of every flop
and is also the test enable of every clock gate. ``test_mode`` bypasses both reset synchronizers, so ``rst_n`` and
``presetn`` reach their flops directly. In functional use both are held at 0.

The shift mode has its own timing views. They carry the ``scan_in`` setup and hold checks and the ``scan_out``
clock-to-output arcs of each chain on its clock, ``clk`` for chains 0 to 6 and ``pclk`` for chain 7, and no
exception applies to the scan ports in that mode. The top times shift on them with both clocks at 40 ns and
``scan_en`` and ``test_mode`` held at 1.

In the functional views the ``scan_in``, ``rst_n`` and ``presetn`` bounds are kept, with no hold check. The timing
model cannot carry the bound on ``scan_out`` and its waived hold, since they name an endpoint, so in the functional
mode the top adds, for the block's instance:

.. code-block:: tcl

   set_max_delay 12.5 -ignore_clock_latency -through [get_pins {INSTANCE/scan_out[*]}]
   set_false_path -hold -through [get_pins {INSTANCE/scan_out[*]}]

Spare flops join no chain.

Spare cells
-----------

The block holds 576 spare cells for a metal-only change after release, 1.0% of the 57,355 logic cells at global
placement, in 72 clusters of eight, each with its own tie cell whose low output ties every spare input
(specification, Spare cells and decap). Twelve clusters stand at the mouths of the SRAM channels, six above the
upper macro row and six in the channel between the rows; the others stand where the logic is densest. The spares
carry a do-not-touch flag through every repair step, and all of them are in the final netlist and layout.

.. list-table:: Spare cells
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Inverter
     - ``sky130_fd_sc_hd__inv_2``
     - 144
   * - Buffer
     - ``sky130_fd_sc_hd__buf_2``, ``sky130_fd_sc_hd__buf_4``
     - 84 (72 and 12)
   * - NAND
     - ``sky130_fd_sc_hd__nand2_2``
     - 144
   * - NOR
     - ``sky130_fd_sc_hd__nor2_2``
     - 72
   * - Multiplexer
     - ``sky130_fd_sc_hd__mux2_2``
     - 72
   * - Scan flop
     - ``sky130_fd_sc_hd__sdfxtp_1``
     - 60
   * - Tie cell
     - ``sky130_fd_sc_hd__conb_1``
     - 72

Every spare is named ``spare_cNN_KIND_N``, its cluster's tie cell ``spare_cNN_tie`` and the tie net
``spare_cNN_low``. Clusters ``c00`` to ``c11`` are those at the channel mouths; they hold a ``buf_4`` in place of a
flop. For example, to find the spares nearest a point in OpenROAD on the final DEF:

.. code-block:: tcl

   foreach inst [[ord::get_db_block] getInsts] {
       if {[string match spare_* [$inst getName]]} {
           puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
       }
   }

A spare input is freed by disconnecting it from its tie net. Each spare flop's clock is already on a leaf of the
``clk`` tree, the leaf of the ungated register beside it, so a change that uses it needs only its data and output
wired; its ``D``, ``SCD`` and ``SCE`` are tied low.

SRAM timing
-----------

The macro's kit has only a typical timing view (tt, 1.8 V, 25 C). From release 1.3 the block builds a view for
each corner from SPICE figures (specification, SRAM timing), and from release 1.4 those figures come from the
extracted netlist. Sign-off, the hand-off views and any top that times the block flat must read these views, with
twice the cells' derate on the macro's delays, 10% early and late. Figures that pass through the SRAMs are
estimates, and so are the power and IR drop, which rest on the kit's typical power figures.

The block holds every SRAM address, data, mask, select and write enable input to 0.09 ns by repair and 0.1 ns by
its own check, at every corner and in both modes (specification, SRAM input slew). The measured setup and hold
tables reach 0.09 ns of input slew, and the clock tables reach 0.3 ns, above every SRAM clock pin's slew in the
layout.

Open items
----------

- No metal density fill is drawn, and sign-off's deck does not judge density.
- The ECO stage times with the router's extraction, which reads setup about 0.29 ns worse than sign-off's; it errs
  on the safe side and repairs more than sign-off would need.
- Five mutants of the testbench's draws survive, and their proofs of equivalence ended without an answer (the
  run record Mutants and coverage of the testbench).
- The table index checks run in every bench run of ``make test`` and ``tb/run.sh``, but not in sign-off's own
  bench runs, which may not reach inside the design.
