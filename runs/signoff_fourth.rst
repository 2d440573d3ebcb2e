Closure of the hand-off review and the fourth whole sign-off
============================================================

A review of runs D and E, read as a chip integration team would, asked for eleven changes: hand-off timing that
agrees with sign-off, a timing ECO stage, spare cells, decap, drawing metal under the GDS pins, a limit on the SRAM
input slew, clock pin slew margin, the drop with the block fed at its strap ends, the surviving mutants, defined
values for the RTL's constant tables, and a trial of a buffered clock trunk. Each was made at its cause, shown in a
run record of its own, and then the block was rebuilt from synthesis and signed off whole.

The run
-------

Run F is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` from a clean checkout of commit ``8223490`` with an
empty build folder. It built the kit copy and the SRAM views, synthesized the RTL, ran the flow to GDS with the ECO
stage, built the hand-off views, ran the sign-off command whole and then the project's own checks, the drop with
the block fed at its strap ends and the decap report. The only file that the run changed in the checkout is
``runs/signoff.csv``, which ``--record`` wrote.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        45 of 45 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 249 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  lvs          10 of 10 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 2129 s
   PASS  faults       3 of 3 items passed, 156 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lugworm: 31 passed; not applicable: frozen, levels, record
   PASS gds pins: drawing metal under every pin shape of 197 signal pins and 2 supply pins (VDD, VSS), 338 pin shapes
   PASS sram slew: every SRAM input within 0.1 ns at slow in func
   PASS sram slew: every SRAM input within 0.1 ns at fast in shift
   PASS own checks
   PASS static drop at the strap ends, every rail within 3%

   ECO before: setup 0.776 ns (TNS 0.000) at slow, hold 0.100 ns (TNS 0.000) at fast, 0 slew and 0 capacitance misses
   ECO: no violation, database unchanged (4.7 s)
   [INFO FLW-0963] spare cells: 72 clusters of 8, 576 spares for 57355 logic cells
   [INFO FLW-0965] spare flops on clk leaves: 60, farthest 25.5 um from a register of its leaf

Before and after
----------------

"Before" is run D (and E on the same layout), "after" is run F. Sign-off's figures are from extracted parasitics;
the others name their check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run F
   * - Setup slack, ss_100C_1v60, ``func``
     - +0.626 ns
     - +0.990 ns
   * - Setup slack, ss_100C_1v60, ``shift``
     - +15.88 ns
     - +14.92 ns
   * - Hold slack, ff_n40C_1v95
     - +0.107 ns
     - +0.095 ns
   * - Clock pin slew at tt_025C_1v80 (limit 150 ps)
     - 138.8 ps
     - 111.7 ps
   * - Port skew (limit 1.2 ns, shift mode)
     - 1.142 ns
     - 1.149 ns
   * - Mean ``clk`` arrival at ss_100C_1v60
     - 2.38 ns
     - 3.34 ns
   * - Worst SRAM input slew at ss_100C_1v60, max RC (limit 0.1 ns)
     - 0.682 ns (``addr0``)
     - 0.080 ns (``addr1``)
   * - Static drop, fed along every met5 strap
     - 0.04%
     - 0.04% (0.719 mV)
   * - Static drop, fed at the strap ends only, ``VDD`` and ``VSS``
     - 0.39% and 0.40%
     - 0.39% and 0.40% (6.98 and 7.22 mV)
   * - Power on the bench workload
     - 124.6 mW
     - 125.1 mW
   * - Synthesized cells
     - 47,513
     - 47,134
   * - Cell area (no fill, decap or tap), utilization
     - 624,144 um2, 46.9%
     - 635,872 um2, 47.1%
   * - Spare cells
     - none
     - 576 in 72 clusters, with 72 tie cells
   * - Decap cells
     - none
     - 237,616, 9.37 nF
   * - GDS pin shapes with drawing metal
     - 141 of 338 (the met5 straps)
     - 338 of 338
   * - Router and deck violations
     - 0 and 0
     - 0 and 0
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Setup slack at the slow corner rose by 0.36 ns. The clock step's change (the capture registers in groups of at
most 12, each behind its own delay cell, and a buffer for each SRAM ``clk1`` pin) gave about +0.2 ns of it on run
D's placement (the run record Clock pin slew and a trial of a clock trunk). Hold at the fast corner fell by 12 ps,
still met, and the flow's hold margin of 0.1 ns is unchanged.

The register tree came out later. The tree builder's own report gives 3.32 to 3.42 ns of insertion delay for
``clk`` at the tree stage in run F, against 2.30 to 2.36 ns in run D, and sign-off's mean ``clk`` arrival at the
slow corner rose from 2.38 to 3.34 ns. The step came with the last change to the spare cells, which puts each
spare flop beside an ungated register: the build just before it gave 2.31 to 2.39 ns, with the same netlist and
every other input. The spare flops' clocks are tied while the tree is built, so they are not its sinks; a tree
built from clock buffers only (``-buf_list`` with ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``) on run F's
placement gave the same 3.30 to 3.42 ns. We have not found the cause. Every clock check passes, and the top
balances against the views' insertion delay, which carries it.

Each item
---------

.. list-table::
   :header-rows: 1

   * - Item
     - What changed
     - Shown by
   * - Hand-off timing against sign-off
     - The router's own extraction read 7% more capacitance than sign-off's; the views now take OpenROAD's
       extraction with the kit's via resistances. The sessions that write them read sign-off's slack to within
       1 ps with the boundary driver kept; leaving it out of the views costs up to 0.077 ns of setup.
     - the run record Hand-off timing against sign-off; ``rebuilt`` in run F
   * - ECO stage
     - ``flow/eco.tcl`` between detailed routing and fill, run by ``make signoff``. It starts only on a negative
       slack or a broken limit; on run F it left the database unchanged.
     - the run record ECO stage (a 0.717 ns setup miss mended); the ECO log above
   * - Spare cells
     - ``flow/spare_cells.tcl`` after global placement, ``flow/spare_clock.tcl`` once the tree stands
     - the log above; integration notes, Spare cells
   * - Decap
     - decap cells take every free run of three sites or more after routing and the ECO
     - ``drc`` and ``lvs`` in run F; integration notes, Decap cells
   * - GDS pin shapes
     - ``scripts/gds_pins.py`` draws metal under every pin shape as the GDS is written
     - ``check-gds-pins`` in run F; ``drc`` and ``lvs``
   * - SRAM input slew
     - 0.1 ns in the specification, on every SRAM data and control input of the run-time Liberty, so every repair
       step and sign-off's ``electrical`` hold it
     - ``check-sram-slew`` in run F; the run record GDS pins and SRAM input slew
   * - Clock pin slew
     - the capture registers' leaves and the SRAM branches in ``flow/sram_clock.tcl``; the spare flops beside
       ungated registers
     - ``clocks`` in run F, 111.7 ps
   * - Supply feed at the strap ends
     - ``make ir-strap-ends``, run by ``make signoff``
     - the log above; the run record Supply feed at the strap ends and decap capacitance
   * - Surviving mutants
     - no test at the ports reaches the five; their equivalence proofs ended without an answer. They stay misses.
     - the run record Mutants and coverage of the testbench
   * - Out-of-range table reads
     - every table defined at every index; index checks bound into the RTL in every run of ``tb/run.sh``
     - the run record RTL freeze; ``equiv`` and ``rtl`` in run F, ``check-xprop``
   * - Clock trunk
     - tried twice at the clock tree stage; neither lowered insertion delay or skew, so it is left out
     - the run record Clock pin slew and a trial of a clock trunk

What went unchecked
-------------------

- The cause of the later register tree in run F was not traced.
- The ECO stage mended a real violation only on run D's layout (its own run record), not on run F's, which needed
  none.
- The table index checks run in ``tb/run.sh`` and ``make test``, not in sign-off's bench runs.
- No metal density fill is drawn, and the deck as run does not judge density.
- The SRAMs have typical views only, so paths through them, the power and both drops are estimates.

After run F
-----------

The test command on a clean checkout of ``8223490`` then failed in the placed-design check, on the spare cells'
supply pins, which were joined to the grid only after placement. The fix left the routed layout unchanged, and run G
signed off the corrected commit ``d2c1ab3`` again from the start, with the same figures; the run record Release 1.0
gives the details.
