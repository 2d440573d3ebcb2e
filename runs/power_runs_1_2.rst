Own power runs of release 1.2
=============================

This record gives release 1.2's own power table, made by ``make power-report`` on run L's layout (build J10, signed
off in runs K and L), beside which release 1.3's table will stand. Runs P1 (the bench's workload), P2 (the stream
idle) and P3 (back to back) are the runs of the power baseline record of release 1.1. In release 1.2 the cycle-based
build of the power runs stalled on P1 and P3 at the first midamble, so the power step now simulates the final
netlist in the event-driven, four-state simulator that the scan shift and x propagation checks use. All three runs
pass there, and P1 lies 0.69 mW under sign-off's own figure. The stall came from our set flop model's start state in
two states, as the run record Kit flop models in the power runs shows.

Method
------

``scripts/power/activity.sh`` copies the final netlist without its decap and fill cells and runs the power top
(``scripts/power/lugworm_power_tb.sv``) once for each workload, with the kit's functional models of every cell, the
SRAM model and no timing (``-nospecify``). The cycle-based build had named our own models for the flops and clock
gates. The top is unchanged in its stimulus and checks, and compares every output tone with the model's, with two
changes:

* Both resets end a quarter period after a rising edge of ``clk`` (46.875 ns), which is also 3.6 ns from the
  nearest edge of ``pclk``. They used to end on a rising edge of ``clk``, a race at the reset synchronizer.
* The window opens at 1,006.25 ns, the 81st rising edge of ``clk``, where the simulator's activity record starts.
  The configuration ends at 393.75 ns. The top fails the run if the time given is not a rising edge or comes before
  the end of the configuration. The SAIF of the cycle-based runs had counted from time zero, reset included.

The simulator records the activity of the block's nets, and not of the ports inside the kit's cells, while the timer
annotates cell pins. ``scripts/power/saif_pins.py`` therefore writes a SAIF in which each pin of each cell takes the
activity of the net on it, and fails if any connected pin's net is missing. Of the 209,706 pins that the timer
counts, 208,663 took their activity from that SAIF. The other 1,043 are unconnected outputs (tie cells' spare
outputs, spare cells, unused carry and sum outputs), whose activity the timer propagates from the cell's inputs.
``scripts/power/instance_power.tcl`` then times the netlist at the typical corner with sign-off's typical
parasitics, as before.

.. code-block:: text

   make power-report POWER_REPORT_BUILD=build/power_report_12 POWER_REPORT_TABLE=runs/power_table_1_2.rst \
       "POWER_REPORT_SIGNOFF_NAME=Run L (sign-off)" NUM_CORES=2

The build folder held copies of run L's ``6_final.v``, its SRAM views, and from sign-off's output its
``report.json``, ``power/instances.tsv``, ``power/macro0.lib`` and the typical parasitics, in the places that
``POWER_SIGNOFF``, ``POWER_REPORT_LAYOUT`` and ``POWER_REPORT_SRAM`` take by default. A run keeps two cores busy,
so with ``NUM_CORES=2`` the three ran one after another, and the whole target took 545 s. Run again into a fresh
build folder from commit ``fc11eb3``, it wrote the same table byte for byte in 547 s (P1 311 s, P2 8 s and P3
130 s of simulation on a busier machine).

Each check of the power step was seen to fail once on a bad input. A window at 1,000 ns (not a rising edge) and at
293.75 ns (before the configuration ends) failed the run. A simulator command that wrote no activity failed it. A
SAIF cut to half its nets failed the pin step with 118,080 pins without a recorded net.

.. list-table:: Own runs on release 1.2's final netlist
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
     - 228 s
   * - P2
     - idle
     - 250,000 ns, 20,000 cycles
     - none sent
     - 13 s
   * - P3
     - back to back
     - 549,762 ns, 43,981 cycles
     - 17,680 of 17,680, all equal
     - 213 s

The windows hold the same cycles as release 1.1's runs, so P1 and P3 accepted all 40,656 input tones at the same
pace as on release 1.1's netlist.

Results
-------

.. include:: power_table_1_2.rst

.. list-table:: Totals against release 1.1 (mW, typical corner, the limits' 50 mW for the macros included)
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
   * - Sign-off's power check
     - 125.14 (run H)
     - 77.86 (run L)
   * - P1, bench workload
     - 125.00
     - 77.17
   * - P2, idle
     - 108.48
     - 58.00
   * - P3, back to back
     - 152.42
     - 109.27

P1 reads 0.69 mW under run L. Most of the gap is in the combinational logic of the data buffer (1.69 against
2.09 mW) and the interpolator (1.42 against 1.93 mW), the two units that also read low in release 1.1's P1 (1.54
against 1.79 and 1.69 against 2.14 mW). The SRAM model drives its read data unknown from 1 ns after each rising
edge of a port clock until the next read, and the simulator counts no toggle through an unknown value, so the read
mux and what follows it lose toggles. A run of P1 with the model's read data driven low instead gave 77.39 mW, with
the data buffer's logic at 1.91 mW and the interpolator's still at 1.42 mW. That accounts for 0.22 mW of the gap.
The table keeps the kit's model as it is, and we did not trace the interpolator's share.

P2 reads 58.00 mW, where the cycle-based run Q2 of the release record gave 57.88 mW with the reset and the
configuration inside its window. The gated SRAM port clocks carry most of the change in the macro group, with 2.70
mW of clock edge power on the bench's workload, 7.25 mW back to back and none with the stream idle, against 30.69 mW
in every run of release 1.1.

In four states the registers without a reset stay unknown until they first load. On the bench's workload 40,523 of
61,723 nets are unknown for more than 1% of the window, 8.6% of the window on average, and with the stream idle
51,429 nets stay unknown throughout. The simulator counts a toggle only between 0 and 1, so an unknown net adds no
switching, as a register that has not loaded adds none in the cycle-based runs. Only the nets' static
probabilities differ, which move leakage and state-dependent internal power alone.

What was not checked
--------------------

The figures rest on the SRAMs' typical-only view and are estimates. Each run was made once, and the run with the
SRAM read data driven low was made for P1 alone. The simulator's activity counts only changes between 0 and 1, so
the first load of each unknown net is not counted, one toggle a net in each run. After the cause of the stall was
found, the cycle-based build ran P1 again (run record Kit flop models in the power runs) but not P2 or P3, and gave
no power figure.
