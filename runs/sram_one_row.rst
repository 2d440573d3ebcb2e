One row on both ports of the SRAM macros
========================================

At ss_100C_1v60 the macro's port 1 lost every read that turns all 32 bits from 1 to 0, at every period tried, but
only while port 0 selected the same row in the same cycle (run record SRAM read patterns). This record shows that
the block never does that on any of its ten macros. The wrapper ``lugworm_sram`` now carries a simulation assertion
that fires when, at a rising edge of ``clk``, port 1 reads (``p1_en``), port 0 is selected (``p0_en``, read or
write) and both addresses have the same bits 7 to 1. Its message names the instance, for example
``lugworm_tb.dut.u_interpolator.u_sram_e: port 1 reads row 64 while port 0 selects it``. The reasons per macro are
in the specification (section SRAM timing, One row on both ports).

Rows of the macro
-----------------

In the kit's netlist of ``sky130_sram_1kbyte_1rw1r_32x256_8``, ``addr0[7:1]`` and ``addr1[7:1]`` go through
``row_addr_dff`` to ``port_address`` and ``port_address_0``, which are the same ``hierarchical_decoder`` and
``wordline_driver_array``, and their word lines ``wl_0_k`` and ``wl_1_k`` meet the same row ``k`` of the array
(all 128 pairs checked). ``addr0[0]`` and ``addr1[0]`` go through ``col_addr_dff`` to the column decoder
(``pinvbuf``), whose two outputs select the 2:1 ``column_mux_array``. This is what the specification assumed:
bit 0 picks the column and bits 7 to 1 the row, so words ``2r`` and ``2r + 1`` share row ``r``.

Synthesis
---------

``make NUM_CORES=4 LAYOUT_THREADS=4 synth`` on the changed RTL gave a netlist identical byte for byte to release
1.4's (run O's build, ``synth/synth.v``, SHA-256 ``bb1d16a9...f206``), and so were its constraints, register list,
cell and area reports: 43,690 cells, 9,964 of them registers. The assertion adds no logic. Synthesis ran at four
threads against the fourteen of release 1.4 and still matched.

Runs
----

Every run used the RTL with the assertion as committed. Verilator 5.046 checks concurrent assertions unless it is given
``--no-assert``, and no build below gives it. A fired assertion stops a Verilator run with ``Assertion failed`` and
no ``BENCH PASS``, and makes the four-state simulator exit with status 1. That the assertion is compiled was
confirmed in each Verilator build by its message in the generated model of ``lugworm_sram``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Simulator
     - Assertion evaluated
     - Outcome
     - Time
   * - Sign-off bench
     - ``signoff run signoff/lugworm.toml -D build=build/full --only bench --out build/so_bench -j 4``
     - Verilator
     - yes
     - PASS, 12 runs, none fired
     - 56 s
   * - Sign-off function checks
     - ``signoff run signoff/lugworm.toml --only lock,design,bench,coverage,mutants -j 4 --out build/lugworm/signoff_function``
       (``make function`` with 4 threads in place of 8)
     - Verilator
     - bench and coverage yes, mutants no
     - PASS on all five, 3 survivors as before (14, 21, 90)
     - 4 min 42 s
   * - Bench with the table index checks
     - ``make NUM_CORES=4 bench-checks``
     - Verilator
     - yes
     - 12 runs BENCH PASS
     - 5 min 8 s
   * - Unit benches and locked cases
     - ``make NUM_CORES=4 unit-test``
     - Verilator
     - yes in the SRAM bench and the 19 case runs, absent from the other unit benches
     - all PASS, every case 0 errors, faults r7, r8 and r10 caught
     - 1 min 25 s
   * - One-row test
     - ``make NUM_CORES=4 sram-row``
     - Verilator
     - yes
     - three one-row cases stop on the assertion, quiet case passes
     - 8 s
   * - Review tests
     - ``make NUM_CORES=4 review-tests``
     - Verilator
     - reset handshake and the SRAM clock check yes, the SRAM read model no
     - PASS
     - 5 min 17 s
   * - Mutant tests
     - ``make NUM_CORES=4 mutant-tests``
     - Verilator and the four-state simulator
     - yes on the RTL as committed, in both
     - PASS, the clean RTL passes with exit 0 in both
     - 49 s

The sign-off mutant check does not evaluate the assertion. It simulates the flattened netlist of the RTL as read for
mutation, which holds the macros but neither the wrappers nor any assertion. The SRAM read model run of the review
tests replaces the wrapper by its own model of the read data, so it does not evaluate it either. Gate-level
simulation, the scan and four-state checks on netlists and the layout flow have no wrapper and were not run. The
tracker, register file, combiner, clock gate and synchronizer unit benches hold no SRAM.

The first attempt at the mutant tests stopped with ``cannot write PCH file: No space left on device``, the machine's
disk being full. Object folders of this work were removed and the second attempt passed.

The SRAM unit bench had to change. Its random addresses put both ports on one row, and the assertion stopped it
(``sram_tb.dut: port 1 reads row 124 while port 0 selects it``). Port 1 now reads a row of its own in the two loops
that select both ports.

How often both ports were selected
----------------------------------

A scratch bind into every wrapper, never committed, counted the cycles in which both ports were selected, with the
least distance between their rows. It ran with the testbench's twelve runs (``tb/run.sh`` with a file list that adds
the bind) and with the 19 case runs of ``tests/unit/run_cases.sh``. For C it also gave the lead of the read over the
write in beats, modulo 104.

.. list-table::
   :header-rows: 1

   * - Macro
     - Cycles, testbench
     - Cycles, cases
     - Least row distance
     - Note
   * - D0, D4
     - 2,139 and 2,133
     - 1,757 each
     - 25
     - port 0 writing in every such cycle
   * - D1, D5
     - 1,553 and 1,564
     - 1,942 each
     - 25
     -
   * - D2, D6
     - 1,579 and 1,585
     - 1,600 each
     - 25
     -
   * - D3, D7
     - 146 and 145
     - 42 each
     - 57
     -
   * - E
     - 157,264
     - 78,010
     - 62
     - 22,532 and 9,072 of them with the estimator writing, none with both ports in one half
   * - C
     - 131,286
     - 65,029
     - 9
     - port 0 writing in every such cycle, the read 18 to 30 beats ahead

Every macro had both ports selected in many cycles, so the assertion was not passing for want of a case.

The assertion fires on a planted address
----------------------------------------

The one-row test (``tests/sram_row``) drives the wrapper alone. Port 1 on the word that port 0 reads, on the other
column of the row that port 0 reads, and on the other column of the row that port 0 writes each stop the run with
``sram_row_tb.dut: port 1 reads row 37 while port 0 selects it``. Neighbouring rows, both ports in the two halves,
and cycles with one port selected pass. The test was seen to fail with the assertion removed (all three one-row
cases), with whole addresses compared (both column cases) and with ``p1_en`` left out (the quiet case). The same four
cases in the four-state simulator gave the same message and exit status 1 on each one-row case, and 0 on the quiet
one.

In a scratch copy of ``rtl/`` the interpolator's ``H_prev`` request was moved onto the row of its ``H_next``
request, on the other column:

.. code-block:: text

    -      request_prev_address <= {fetch_half, fetch_position, fetch_ant};
    +      request_prev_address <= {!fetch_half, fetch_position, !fetch_ant};

and the testbench was run on it with ``SRAM_VIEWS=$PWD/build/lugworm/sram FILES=SCRATCH/files.f
BUILD=SCRATCH/tb JOBS=4 sh tb/run.sh``. All twelve runs failed, each stopping at the first cycle in which the
interpolator read E on both ports:

.. code-block:: text

    [34281000] %Error: lugworm_sram.sv:57: Assertion failed in lugworm_tb.dut.u_interpolator.u_sram_e:
        lugworm_tb.dut.u_interpolator.u_sram_e: port 1 reads row 64 while port 0 selects it
    %Error: .../rtl/lugworm_sram.sv:57: Verilog $stop

The runner reports these runs as failing its word settling check, because a stopped run prints no final figures.

Outcome
-------

No simulation of the RTL puts port 1 of any macro on the row that port 0 selects, and the RTL shows why for each
macro, so the ss loss of 1-to-0 reads with both ports on one row does not concern the block. It stays a finding on
the memory release for any other user of the macro. 80 MHz at ss remains a listed miss on the macro's phases alone.
