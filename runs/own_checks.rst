Own checks
==========

The sign-off command leaves five things to the project: a scan shift through every chain, a four-state run in
which no control output is unknown after reset, the layout's utilization and clock tree figures, the latency at
each midamble spacing and the record of 512x32 instances. ``make own-checks`` runs all five and fails if any of
them fails, and each has a target of its own. Every input can be set on make's command line, so the same checks
run on the final netlist and layout.

.. list-table:: Checks
   :header-rows: 1

   * - Target
     - Script
     - Input by default
     - Record under ``build/checks``
   * - ``check-scan-shift``
     - ``scripts/checks/scan_shift.sh``, ``scan_chains.tcl``, ``tests/scan/scan_shift_tb.sv``
     - placed DEF (``SCAN_LAYOUT``), or a netlist (``SCAN_NETLIST``)
     - ``scan_shift/scan_shift.txt``
   * - ``check-xprop``
     - ``scripts/checks/xprop.sh``, ``tests/xprop/xprop_tb.sv``
     - synthesized netlist (``XPROP_NETLIST``)
     - ``xprop/xprop.txt``
   * - ``check-figures``
     - ``scripts/checks/figures.tcl``
     - placed DEF (``FIGURES_DEF``), with ``FIGURES_SPEF`` where extracted
     - ``figures.txt``
   * - ``check-latency``
     - ``scripts/checks/latency_record.sh``
     - the testbench's latency runs on the RTL
     - ``latency/latency.txt``
   * - ``check-withdrawn``
     - ``scripts/withdrawn_macro.tcl``
     - synthesized netlist and placed DEF
     - ``withdrawn_macro.txt``

How they work
-------------

The scan check first traces the chains in the netlist under test with OpenROAD. From each ``scan_in`` port it
follows buffers and inverters to one scan data pin at a time, and from each flop's Q to the next, until it reaches
the ``scan_out`` of the same index. It fails on a fork, a break, a flop on two chains, a scan flop on no chain, a
chain of two clocks or a falling-edge flop. The lengths, clocks and polarities it finds go into an include file
of the bench, so no length is typed in. The bench then holds ``scan_en`` and ``test_mode`` at 1 with both resets
inactive, runs ``clk`` and ``pclk`` at 40 ns, and shifts a pseudo-random pattern of length plus 256 bits into
every chain at once, each on its own clock. It compares the last 256 bits at each ``scan_out`` with the bits sent
exactly one chain length earlier. Cells come from the kit's Verilog with ``FUNCTIONAL`` and an empty
``UNIT_DELAY``, and the SRAMs from the kit's model, copied at run time with its access messages turned off.

The four-state run starts the netlist from X with the same models. ``rst_n`` is held low for two ``clk`` edges
and ``presetn`` for two ``pclk`` edges, with ``test_mode`` and ``scan_en`` at 0 and every input idle (the
demapper ready). From the third edge after each release, which begins the cycle after the synchronized release,
``in_ready``, ``out_valid``, ``out_last`` and ``osc_valid`` are checked before every ``clk`` edge for 400 cycles,
and ``pready`` and ``pslverr`` before every ``pclk`` edge for 250 cycles. Each of three seeds draws a different
``pclk`` phase.

The figures script reads the DEF, the LEFs, one corner's Liberty and the functional constraints in OpenROAD, one
session for each corner, so that every pin's clock arrival is that corner's. Utilization is the area of cells
and macros (fill and decap left out) over the core. A clock counts as having a tree when its port's net drives
only buffers and clock gates and no net of the clock drives more than 64 pins. Insertion delay is the earliest
early-derated to the latest late-derated arrival at the registers, and skew is the difference, so the 5% derates
of the constraints are in it. SRAM clock pins get a row of their own. Without a tree, each clock's skew is a
failure.

The latency record builds the testbench on the RTL and runs its three latency runs, each at 20 MHz pacing,
10 MHz pacing and back to back. It takes the ``FIGURE latency_cycles`` line of each and fails at a missing
figure, a failed run or more than the specification's 22 cycles.

Results
-------

On the placed design (``3_5_place_dp.def`` and the synthesized netlist), ``make own-checks`` took 107 s and
failed on the figures alone, as it must until the tree is built. On the routed design of the first run through
routing (``6_final.v``, ``6_final.def`` and its SPEF), it passed in 147 s. About 45 s of each run is the
testbench's build for the latency runs, and 40 s the figures at two corners.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Placed design
     - Routed design
   * - Scan shift
     - PASS, 8 chains (7 of 1,380 ``clk`` flops, 1 of 72 ``pclk`` flops), 9,732 scan flops, none inverted
     - PASS, the same chains
   * - Four-state after reset
     - PASS, seeds 1 to 3, no unknown output
     - PASS, seeds 1 to 3
   * - Utilization
     - 46.6%
     - 47.3%
   * - Clock tree
     - FAIL, no tree (the ``clk`` port's net reaches 4,836 clock pins, ``pclk``'s 59)
     - see the table below
   * - Latency (M = 4, 8, 16)
     - 21, 21 and 21 cycles, limit 22
     - the same runs, on the RTL
   * - 512x32 instances
     - none, ten 256x32 in the netlist and the layout
     - none in ``6_final.def``

.. list-table:: Clock figures of the routed design (one extraction read at both corners)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay at registers (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
   * - ``clk``
     - slow
     - 3.281 to 3.959
     - 0.677
     - 1.946 to 3.237
   * - ``clk``
     - fast
     - 1.269 to 1.505
     - 0.236
     - 0.755 to 1.277
   * - ``pclk``
     - slow
     - 1.146 to 1.342
     - 0.196
     -
   * - ``pclk``
     - fast
     - 0.441 to 0.514
     - 0.073
     -

The first version of the figures took ``report_clock_latency`` over all sinks with both corners loaded. Its
widest spread was 2.013 ns at the slow corner, from ``u_sram_d0``'s ``clk1`` at 1.946 ns to
``u_data_buffer.captured[15]`` at 3.959 ns, which hid the register skew behind the early SRAM pins. The script
now reads each pin's arrival in one session per corner and gives the SRAM pins their own row.

Seen to fail
------------

Each check was run on a bad input, and on an input it cannot read, and failed with exit 1.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan shift
     - Placed netlist with the scan enable of one flop of chain 0 (``status_event[0]``) tied low
     - ``chain 0 clk length 1380: 256 bits compared, 136 mismatches`` and ``SCAN FAIL: 1 of 8 chains``
   * - Scan shift
     - Placed netlist with the scan data pin of one flop of chain 0 tied low
     - ``FAIL chain 0 stops after flop 1249, reaching no scan data pin and no scan_out``
   * - Scan shift
     - The bench's include file with chain 0 one flop short
     - 135 mismatches on chain 0, ``SCAN FAIL``
   * - Scan shift
     - ``SCAN_LAYOUT`` naming a missing DEF, and a time-out of 0.05 s
     - ``FAIL cannot read the layout``, and ``the simulation ended with 124``
   * - Four-state after reset
     - Synthesized netlist with the ``out_last`` register (``u_combiner.entry_head[42]``) made a flop without
       reset
     - ``core outputs: 400 cycles checked, 400 unknown`` at each seed, ``XPROP FAIL``
   * - Four-state after reset
     - ``XPROP_NETLIST`` naming a missing file
     - ``FAIL x propagation: cannot read the netlist``
   * - Figures
     - The placed design, which has no clock tree
     - ``clk skew slow no tree: the port's net reaches 4836 clock pins FAIL``, at both corners and for ``pclk``
   * - Figures
     - A missing DEF, and a missing slow Liberty
     - ``FAIL cannot read``
   * - Latency
     - The RTL with two register slices on the output stream
     - 23 cycles at each spacing, ``over the limit``
   * - Latency
     - A file list that does not exist
     - ``bench failed`` at each spacing
   * - 512x32 record
     - Placed DEF with D0 given the 512x32 master, and a missing netlist
     - ``layout ... sky130_sram_2kbyte_1rw1r_32x512_8 1``, and ``cannot read the netlist``

The latency runs themselves passed with 23 cycles (``BENCH PASS``), so the testbench prints the figure without
holding it to the limit. Only this record fails on it.

Not checked
-----------

The scan check shifts only. Capture, the switching of ``scan_en`` and the reset bypass under ``test_mode`` are
not simulated. The four-state run applies both resets together at the start with idle inputs. Each reset alone
in mid-traffic is left to the testbench. The routed design's figures come from one SPEF, read at both corners,
since the flow writes one extraction, so the fast corner's wire delays are the slow corner's. The tree test (no
clock pin on the port's net and at most 64 pins a net) is a rule of thumb that tells a placed design from a
built tree, not a check of the tree's quality.
