Lugworm-CE release 1.0
======================

Release 1.0 is the hard block ``lugworm`` on sky130hd at 80 MHz, on the memory release that withdrew the 512x32
macro, with ten 256x32 SRAM macros. Its figures come from run G in the runs folder's table of runs: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``d2c1ab3``, which rebuilt the block from the RTL to GDS and
ended in SIGNOFF PASS with the project's own checks passing, and then ``signoff run signoff/lugworm.toml
--release`` on the same build, which passed with nothing open. Paths through the SRAMs rest on their typical-only
timing view, derated by 10%, so those figures, the power and the IR drop are estimates.

What the release holds
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification, interface, design review, integration notes
     - ``doc/``
   * - Bit-exact reference model, stimulus generator and vectors
     - ``model/``, ``tests/cases/``
   * - RTL, one module per file
     - ``rtl/``
   * - Testbench, unit benches and netlist benches
     - ``tb/``, ``tests/``
   * - Constraints of both modes, the flow's settings and hooks, the timing ECO stage, layout scripts and own
       checks
     - ``constraints/``, ``flow/``, ``scripts/``
   * - Sign-off configuration and the specification's limits
     - ``signoff/``
   * - Text views: abstract LEF, a timing view per mode and corner, each mode's constraints, the final netlist, and
       the checksums of the views that are built only
     - ``views/``
   * - GDS, routed database and the SPEF of each corner
     - built by ``make signoff`` and ``make handoff`` into ``build/full/handoff``; sizes and checksums below
   * - Run records, the table of runs, the recorded sign-off figures and the acceptance record
     - ``runs/``

.. list-table:: Views built and not committed
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``lugworm.gds``
     - 114,589,324
     - ``c9a5bb7cf1dea9642c9a18718ab29037123f4bba3f31b17da8d68969337f0f89``
   * - ``lugworm.odb``
     - 210,236,989
     - ``6f5167b5ae5af3a727e06ededac6f8096245a5427d7bc87013b6fcdc65ddcb78``
   * - ``lugworm_ss_100C_1v60.spef``
     - 81,621,797
     - ``a05a3b044b4d5f5526f0093f3c07b5f8111fcd1472c8ebd0bdfeafd5c258ed80``
   * - ``lugworm_tt_025C_1v80.spef``
     - 81,052,054
     - ``b057cb6143fe32277a2879ff7e48dd9fbe646fb538cedf5885a49c077e674b07``
   * - ``lugworm_ff_n40C_1v95.spef``
     - 80,541,558
     - ``072356e5a39b4337f383118560d4119a0e4531e988f6a87e7f88dafd53250df0``

Run G rebuilt the block at the pinned 8 threads from a clean checkout, and sign-off's comparison of the committed
views, which includes these checksums, passed: the rebuild gave the same bytes in every view. The run record
Release 1.0 tells how the release commit was reached and which other builds gave the same layout.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Run G
   * - 512x32 views and instances
     - none
     - none in the kit copy, either netlist, the DEF or the GDS; the ten 256x32 instances named in the acceptance
       record
   * - Latency, first midamble tone to first held tone
     - at most 22 cycles
     - 21 at M = 4, 8 and 16, at 20 MHz and 10 MHz pacing and back to back (acceptance record)
   * - Cycles per held symbol
     - at most 112
     - 105
   * - Setup at ss_100C_1v60, ``clk`` at 12.5 ns and ``pclk`` at 20 ns
     - no negative slack
     - +0.990 ns (``func``), +14.92 ns (``shift``)
   * - Hold at ff_n40C_1v95
     - no negative slack
     - +0.095 ns
   * - Port budgets, clock slew and skew, electrical limits
     - as the specification's limits
     - met; clock pin slew 111.7 ps at tt_025C_1v80 against 150 ps
   * - SRAM input slew
     - at most 0.1 ns
     - 0.080 ns at ss_100C_1v60, 0.035 ns at ff_n40C_1v95
   * - Static drop per rail
     - within 3%
     - 0.04% fed along the straps, 0.39% and 0.40% fed at their ends
   * - Die area
     - at most 5,700,000 um2
     - 5,632,615 um2 (2,900.30 x 1,942.08 um)
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - Testbench
     - 90% of lines and branches, 85% and 70% of mutants
     - 100% and 100%, 29 of 30 and 19 of 20

The release also holds 576 spare cells in 72 clusters and 237,616 decap cells (9.37 nF), and a timing ECO stage
that left run G's routed database unchanged, since nothing missed.

What is known to be missing or unchecked
----------------------------------------

- Five mutants of the testbench's draws survive. No test at the ports reaches them, and their proofs of
  equivalence against the RTL ended without an answer (the run record Mutants and coverage of the testbench).
- The table index checks are bound into the RTL only in ``tb/run.sh`` and ``make test``; sign-off's own bench runs
  may not reach inside the design and leave them out.
- The SRAMs have typical views only. Their setup and hold tables end at 0.04 ns of input slew, and the block holds
  their inputs to 0.1 ns, so their timing is read past the table (integration notes, SRAM timing).
- No metal density fill is drawn, and the kit's deck as run does not judge density.
- The timing ECO stage times with the router's extraction, which reads setup about 0.29 ns worse than sign-off's.
- The hand-off views leave out the boundary's driving cell, which costs up to 0.077 ns of setup and 0.035 ns of hold
  against sign-off; the timing model cannot carry the functional mode's exceptions on ``scan_out``, which the top
  adds (integration notes, Scan).
- With M = 4, a large residual offset gives 256-QAM decision errors in a packet's first block (specification,
  Phase tracker).
- A midamble that closes a block of a single data symbol misses the 22-cycle chain; blocks of M symbols never meet
  it (specification, Latency).
