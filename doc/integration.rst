Lugworm-CE integration notes
============================

Lugworm-CE is one flat hard block, ``lugworm``, on sky130hd, with ten 256x32 SRAM macros inside it. It sits once on
the chip, on the baseband spine, between the FFT and the soft demapper. These notes give what a chip team needs to
place it, feed it and time it. The function and the ports are in the Lugworm-CE specification and the Lugworm-CE
interface.

Hand-off views
--------------

``make handoff`` builds the views from the final layout of ``make signoff`` into ``build/full/handoff`` and checks
them. It reads that layout and does not rebuild it, so ``make signoff`` must have run first. The views described
here were built from a layout that a later ``make signoff`` rebuilt and passed with the same figures as run D in the
table of runs (slack, wire length, cell area and power), so we take it to be run D's layout.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``lugworm.gds``
     - the final layout, with the SRAMs' layout merged in
   * - ``lugworm.lef``
     - the abstract: outline, pins with their antenna values, and obstructions
   * - ``lugworm_ss_100C_1v60.lib``, ``lugworm_tt_025C_1v80.lib``, ``lugworm_ff_n40C_1v95.lib``
     - one timing view for each corner, as one cell ``lugworm``
   * - ``lugworm_ss_100C_1v60.spef``, ``lugworm_tt_025C_1v80.spef``, ``lugworm_ff_n40C_1v95.spef``
     - the parasitics of the final layout, one file for each corner
   * - ``lugworm.v``
     - the final netlist, with scan and the clock trees
   * - ``lugworm_func.sdc``, ``lugworm_shift.sdc``
     - the constraints of both modes as the final layout resolves them

Each corner's parasitics are extracted with the kit's rules for that corner (maximum RC at ss, nominal at tt and
minimum at ff), as sign-off does. Each timing view is written in a session that loads that corner's libraries and
no other. With a second corner loaded, the fast view would take the slow clock-to-output delay, which would hide
hold misses at the top. The views are of the functional mode, with ``scan_en`` and ``test_mode`` at 0, and they are
written without the boundary's driving cell, so that the top's own drivers take its place. The constraint files
name a register clock pin as the reference of each port delay, chosen at the slow corner, and need no helper
script.

The check after the build compares the views with the final netlist and layout. The LEF must be the size of the
die, have one pin for each of the netlist's 197 signal ports with the same direction, each on met1 to met4 at its
edge, one power and one ground pin on met5, and obstructions on met1 to met4. Each timing view must be readable by
OpenSTA, carry the corner's voltage and temperature, and have the netlist's ports with both clocks on registers.
It was seen to fail on a LEF one pin short and 42 um too low, on a pin moved off its edge, on a timing view cut
short and on one with the wrong voltage.

Outline and pins
----------------

The die is 2,900.30 by 1,942.08 um, with its origin at the lower left, and the LEF has the same size. The core lies
10.12 um inside the die at the west and east and 10.88 um inside at the south and north. Signal pins are 0.28 by
2.0 um on met2 at the north edge, 9.2 um apart, and 2.0 by 0.3 um on met3 at the west edge, 6.8 um apart. There are
98 pins on the north edge and 99 on the west edge, and none on the south or east edges.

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
in the LEF. The SRAMs' own supply pins, ``vccd1`` and ``vssd1``, are joined to these nets inside the block. Both
supply pins are the grid's horizontal met5 straps, 1.6 um wide, which run from x = 10.12 to x = 2,890.18 um. Each
net has a strap every 27.2 um, and the two nets alternate 13.6 um apart, with 70 straps of ``VDD`` and 71 of
``VSS``. met5 is the kit's top metal, so the top joins the block on met5 over these straps.

The static IR drop of the block alone is 0.04% of the supply on each rail, with every met5 supply pin taken as a
feed point and 5 mW for each SRAM (run D, the run record Whole sign-off from make signoff). The top's own drop up to
those pins adds to it. The specification's limit of 3% per rail is shared between the two levels, so the top's
grid may drop the remainder. On the bench's workload the block takes 124.6 mW in the same run, an estimate since
each SRAM is taken at 5 mW.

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

Each tree starts at its port on the west edge. Sign-off measures the mean clock arrival at the registers at each
corner, midway between early and late, with the ``buf_4`` driver at the port. The timing views carry the insertion
delay from the clock port to the earliest and the latest register, given here for a sharp rising edge at the port,
and a top that is timed on them allows for it. The latest ``clk`` registers are the read mux's capture registers,
which are clocked later on purpose, because the SRAMs' read data arrives after the falling edge (specification,
Clocks and modes).

.. list-table:: Clock arrival at the registers
   :header-rows: 1

   * - Corner
     - ``clk`` mean (sign-off)
     - ``clk`` in the views
     - ``pclk`` mean (sign-off)
     - ``pclk`` in the views
   * - ss_100C_1v60
     - 2.38 ns
     - 2.02 to 3.35 ns
     - 1.10 ns
     - 0.99 to 1.01 ns
   * - tt_025C_1v80
     - 1.34 ns
     - 1.12 to 1.87 ns
     - 0.61 ns
     - 0.54 to 0.56 ns
   * - ff_n40C_1v95
     - 0.91 ns
     - 0.75 to 1.26 ns
     - 0.41 ns
     - 0.36 to 0.38 ns

The slow corner's 2.38 ns for ``clk`` is the clock latency of run D (the run record Whole sign-off from make
signoff). The other means come from the sign-off report of the later ``make signoff`` that rebuilt the same layout
for the views. A top that balances its own registers against the block's should aim its ``clk`` tree at these
means, and its flat timing shows what remains.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers, and the minimum delay is 0 on every
port. The block meets these budgets at every corner in run D.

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

The budgets assume that the spine drives each input from a ``sky130_fd_sc_hd__buf_4`` and loads each output with
10 fF beside the edge. Both the constraint files and sign-off use these, and the timing views leave the driver out,
so the top must supply its own and keep the load on each output near 10 fF or time the difference.

Scan
----

Every flop is a scan flop, on eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold 1,380
``clk`` flops each and chain 7 holds the 72 ``pclk`` flops of the register file, so no chain mixes clocks and none
needs a lockup latch (the run record Own checks). Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``.

Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` both at 1. ``scan_en`` selects the scan data of every flop
and is also the test enable of every clock gate. ``test_mode`` bypasses both reset synchronizers, so ``rst_n`` and
``presetn`` reach their flops directly. In functional use both are held at 0.

SRAM timing
-----------

The SRAM macro has only a typical timing view (tt, 1.8 V, 25 C). Every corner, sign-off and the hand-off views
alike, times the macros with that view and twice the cells' derate, 10% early and late. Figures that pass through
the SRAMs, and the power and IR drop, are therefore estimates.

Open items
----------

- The pin shapes in the GDS are on the pin datatype only and have not been copied to the drawing datatype (the run
  record Whole sign-off from make signoff). A top's wires can stop short of such shapes, so the copy should be made
  at the top or in a later hand-off.
- No metal density fill is drawn.
- The timing views are of the functional mode. The shift mode is timed at the top on the netlist and its SPEF with
  ``lugworm_shift.sdc``.
- The timing model leaves out the exceptions on paths to ``scan_out``, so its checks there can be tighter than the
  block's own.
- The sessions that write the views read the worst functional setup slack at the slow corner as +0.336 ns and
  the worst hold slack at the fast corner as +0.094 ns, against sign-off's +0.626 ns and +0.107 ns in run D. The
  views are therefore the more pessimistic. We have not traced the difference.
