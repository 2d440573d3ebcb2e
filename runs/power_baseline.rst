Power baseline of release 1.1
=============================

Release 1.1 keeps release 1.0's layout and changes only metal, and sign-off puts both at the same power (125.14 mW
for run H's base layout and for its ECO). The next release recovers power at the same 80 MHz, outline and pins, so
its targets need the power of the signed-off layout split by where it goes, on more than the bench's workload.
This record gives that split for run H's final layout (``make signoff`` of a clean checkout of commit 256a45a),
made by ``make power-report`` from commit 9a2d340, on four runs:

* run H, sign-off's own power figures on the bench's workload (20 MHz pacing, about a third of the cycles busy),
* run P1, our own method on the same workload, to calibrate the method against sign-off,
* run P2, the input stream idle with both clocks running, after reset and configuration,
* run P3, the same case back to back, with a tone offered in every cycle that the block accepts one.

Method
------

``make power-report`` reads sign-off's ``report.json`` and ``power/instances.tsv`` of a layout (``POWER_SIGNOFF``),
the final netlist ``6_final.v`` (``POWER_REPORT_LAYOUT``) and the SRAM views (``POWER_REPORT_SRAM``), and writes
``runs/power_table.rst``. Their defaults are ``build/signoff/lugworm``, ``build/full/results/sky130hd/lugworm/base``
and ``build/full/sram``, the folders that ``make signoff`` leaves, and we set them to run H's copies of those
folders, with ``NUM_CORES=3``.

Our own activity comes from a Verilator run of the final netlist with the kit's functional cell models and the
SRAM model, driven by ``scripts/power/lugworm_power_tb.sv``. That top reuses the testbench's package, stream source
and sink, and compares every output tone with the model's. P1 and P3 run ``workload_m16`` (40,656 input tones, two
packets at M = 16) at the bench's pacing of 112 tones every 320 cycles and back to back. P2 writes ``CONFIG`` and
then holds ``in_valid`` and the stream's data at zero for 20,000 cycles. Each run writes a SAIF of the block, and
``scripts/power/instance_power.tcl`` reads it in OpenSTA with the typical Liberty, the typical parasitics from
sign-off's parasitics folder and ``constraints/func.sdc``, and writes the power by group and by instance. Like
sign-off, the table adds the limits' 5 mW to each of the ten macros, in the macro group and the total
(``[power] macro_mw`` of ``signoff/lugworm.limits.toml``).

.. list-table:: Own runs
   :header-rows: 1

   * - Run
     - Pacing
     - Window
     - Output tones checked
     - Simulation
   * - P1
     - 20 MHz, bench
     - 1,475,362 ns, 118,029 cycles
     - 17,680 of 17,680, all equal
     - 209 s
   * - P2
     - idle
     - 250,000 ns, 20,000 cycles
     - none sent
     - 19 s
   * - P3
     - back to back
     - 549,762 ns, 43,981 cycles
     - 17,680 of 17,680, all equal
     - 129 s

Every one of the 227,112 pins took its activity from the SAIF. The SAIF counts from time zero, so each window also
holds the 406 ns (32 cycles) of reset and configuration before it. Sign-off's workload lasted 1,475,831 ns.

The first netlist run stalled. ``in_ready`` fell at the 15th tone of the first midamble and no tone came out, while
the RTL passed. In the whole netlist, the kit's models of the scan flops with an asynchronous reset or set
(``sdfrtp``, ``sdfstp``) take data that another flop loads on the same clock edge, one cycle early, in Verilator,
which builds them from the kit's primitives as processes with blocking assignments. Two copies of the netlist run
side by side, one with our models, show it with the resets released in the low phase of the clock, first in the
core's reset synchronizer and then in the phase tracker, while benches of a few cells do not (run record Kit flop
models in the power runs). The power top's stimulus is not the cause. ``activity.sh`` therefore names our own models (``scripts/power/flop_reset.v`` and ``flop_set.v``, then one file) in place of those 764 cells
in its copy of the netlist, after which both runs with traffic matched the model tone for tone.

The clock tree is traced from ``clk`` and ``pclk`` through every cell until a register's or an SRAM's clock pin.
Clock gates are the integrated gating cells, delay cells the ``clkdlybuf`` and ``dlygate`` cells, and the rest are
buffers and inverters. A register is gated when a clock gate lies on that path. Registers belong to the unit named
by their instance (``u_combiner.u_refiner`` counts as the refiner). Logic named by a unit stays there, and unnamed
logic takes the unit of the nearest named cell that it feeds, or else of the nearest that feeds it. Spares, the scan
enable tree, tie cells, antenna diodes and decap, fill and tap cells are listed apart.

Results
-------

.. include:: power_table.rst

P1 lies 0.14 mW (0.1%) under sign-off's 125.14 mW, and every group within 0.72 mW of it, so P2 and P3 can be read
against run H directly. The largest difference is in the read data of the SRAMs. OpenSTA gives their ``dout`` nets
no switching power with the project's SRAM view, whose read arcs are falling-edge arcs, although the nets toggle in
the SAIF. Sign-off has 0.04 mW there, and the logic behind them in the data buffer and the interpolator reads
0.70 mW lower in P1. The 49 antenna diodes are in the DEF and not in the netlist, so P1 to P3 leave out their pin
loads, and OpenSTA warns on their parasitics.

Of run H's 125.14 mW, the 50 mW that the limits add for the macros can't be recovered by any design change. A
further 30.69 mW is the SRAMs' own clock power. Both SRAM views charge 9.589 pJ on every edge of ``clk0`` and
``clk1`` whether or not the port is selected, four edges a cycle on each macro, so this share follows the clock
pins alone and is the same in all three workloads. It is the one SRAM figure that a design change can reduce, by
clocking a macro only in cycles in which it is accessed. What remains is 44.45 mW, of which the clock tree takes
13.06 mW, the registers 20.80 mW, the logic and other cells 10.45 mW and the SRAMs' read data and leakage 0.14 mW.

With the stream idle the block still draws 108.48 mW, 58.48 mW without the SRAM limit. The SRAM clock edges take
30.69 mW of that, the clock tree 11.26 mW and the registers 16.23 mW, nearly all of it in the ungated registers'
clock pins. Combinational logic draws nothing. The estimator (1,990 ungated registers, 6.55 mW), the phase tracker
(3.23 mW), the interpolator (2.74 mW) and the data buffer (2.62 mW) lead. Back to back the block draws 152.42 mW,
27.3 mW above the bench's workload. The gated registers of the interpolator, combiner and refiner (11.4 mW against
4.2 mW) and the combinational logic (25.43 mW against 10.45 mW) take most of the rise.

Each SRAM figure rests on the kit's typical view alone, which has no other corner and a power figure for its clock
pins only. It is an estimate.

Checks of the report
--------------------

The script fails where a file is missing, where a figure of ``report.json`` is missing or not a number, and where
a line of ``instances.tsv`` has the wrong number of fields, a value that is not a number, or a total that is not
the sum of its parts. It also fails where an instance of the table is not in the netlist, or a cell of the netlist
has no power, and where the rows do not add up to the instances' sum and to the groups' total less the SRAM limit.
We ran ``make power-report`` on four bad copies of run H's sign-off output, and each stopped with exit 2 and wrote
no table:

.. code-block:: text

    FAIL power report: build/power_bad/truncated/power/instances.tsv:98125: 2 fields, expected 6: 'FILLER_428_4259	sky130_fd_sc_hd__'
    FAIL power report: build/power_bad/edited/power/instances.tsv:367514: a power value is not a number: 'u_interpolator.u_sram_e.u_macro	sky130_sram_1kbyte_1rw1r_32x256_8	3.0686e-3 W	2.'
    FAIL power report: build/power_bad/figure/report.json: figure clock_power_mw is missing or not a number
    FAIL power report: cannot read build/power_bad/missing/report.json: No such file or directory

Repeat
------

``make power-report`` on a clean checkout of ``f44e2f7``, after the two flop models had been put in files of their
own, with the same inputs and 3 threads, wrote ``runs/power_table.rst`` again byte for byte.

Not done
--------

We did not run sign-off's power check on P2 or P3, and the figures of P1 to P3 rest on our own method as checked
against run H above. No corner other than the typical one was run, and glitches are not counted, as in sign-off.
The ECO's layout was not reported apart, since sign-off gives it the same power. The idle window starts right after
configuration and leaves ``pclk`` running with no APB transfer. Other idle conditions (``out_ready`` low, a stopped
``pclk``) were not run.
