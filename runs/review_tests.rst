Own tests for review findings R18, R21 and R22
==============================================

The review of release 1.2's clocking changes reported three findings that the locked testbench cannot settle by
itself: a core reset inside a clock-crossing handshake (R18), stale SRAM reads that port clock gating would hide
(R21), and a load of the oscillator word on one valid bit (R22). We wrote two benches of our own for R18 and R21,
outside ``tb/`` and ``tests/cases/``, and ran the bench's runs on scratch copies of the RTL with a fault planted in
each. ``make review-tests`` runs both benches, and ``make test`` runs it. It passed in 5.4 minutes on two threads,
most of which is the two builds of the bench. All runs used the simulator that ``tb/run.sh`` uses (Verilator 5.046)
on the RTL of commit c9ab122.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - Reset handshake bench, seeds 1 to 3
     - as committed
     - pass, 128 trials each, no capture on an old acknowledge
   * - Reset handshake bench
     - acknowledge crossing active high, as the review assumed
     - fail, 2 captures on an old acknowledge in each seed
   * - Reset handshake bench
     - status merged at every pclk edge of a request
     - fail, RESYNC merged 4 times (180 errors a seed)
   * - Bench runs with the SRAM read model
     - as committed
     - 12 of 12 pass
   * - Bench runs with the SRAM clock check
     - as committed
     - 12 of 12 pass, port clocks follow ``clk``, check not armed
   * - Bench runs with the SRAM read model
     - port clock gates in the wrapper
     - 12 of 12 pass
   * - Bench runs with the SRAM clock check
     - port clock gates in the wrapper
     - 12 of 12 pass, check armed, no edge with the select off
   * - ``tb/run.sh``
     - bank read data captured a cycle late
     - 0 of 12 pass
   * - Bench runs with the SRAM read model
     - bank read data captured a cycle late
     - 0 of 12 pass
   * - ``tb/run.sh``
     - port clock gates, bank read data captured a cycle late
     - 10 of 12 pass, every output tone right, latency 52 and 168 cycles back to back
   * - Bench runs with the SRAM read model
     - port clock gates, bank read data captured a cycle late
     - 0 of 12 pass, every tone wrong
   * - Bench runs with the SRAM clock check
     - port clock gates, port 1 gate enable tied high
     - 0 of 12 pass, each stopped at 13 ns
   * - ``tb/run.sh``
     - ``word`` loaded on ``scaled_valid`` alone
     - 8 of 12 pass
   * - ``tb/run.sh``
     - ``word`` loaded on ``word_done`` alone
     - 4 of 12 pass

R18, core reset inside a handshake
----------------------------------

The failing case cannot happen in this RTL. The register file sends its acknowledges to the core as active-low free
flags, and the core's synchronizer of those flags is cleared by ``rst_n`` to "busy". After a core reset the core
therefore raises no request until it has seen the register file free, which takes the register file's own round
trip. This is the fix that the review proposes. The core also never reads ``CONFIG`` itself. It loads a held copy
that the register file writes once, at the first ``pclk`` edge that sees a new request, so an APB write after the
reset cannot reach a capture in progress.

``tests/reset_handshake/reset_handshake_tb.sv`` drives exactly the review's case from the block's ports. Each trial
resets both domains, writes an old ``CONFIG`` and starts a transfer: a packet's configuration fetch (a training tone
at position 0), or a ``SEQUENCE`` event together with that fetch. ``rst_n`` then goes low for 25 ns, the minimum of
the specification's Resets section, in clk cycle 0 to 15 after the core raised its request, at four points within
the cycle. An undisturbed fetch takes 13 cycles, so every cycle of the transfer is covered. A new ``CONFIG`` that
differs in every field is written from the first ``pclk`` edge after the reset, a stray data tone gives the first
``RESYNC`` after the reset at the first cycle in which the core accepts a tone, and the next packet starts as soon
as the write and the fetch at reset exit are done. The bench checks that

- the fetch at reset exit gives the old or the new ``CONFIG``, whole,
- the next packet takes the new ``CONFIG``, in the register file's outputs and in the settings that the packet uses,
- every capture answers a load made after the core raised its present request, and every status request that the
  core drops as answered was merged after it rose,
- the held copy stood still for at least one clk period before every capture,
- ``RESYNC`` is merged exactly once and reaches ``STATUS``, ``SEQUENCE`` at most once, and ``STATUS`` stays clear
  after it is cleared.

All 384 trials (three seeds) passed, with 466 captures a seed and the closest capture 25.05 ns after the held copy
changed. No capture answered an old acknowledge.

The bench was seen to fail twice. With the acknowledge crossing turned active high, so that the synchronizer reads
"no acknowledge" after the reset as the review assumed, the core took an old acknowledge in two trials a seed
(configuration fetch, cycle 4, and status transfer, cycle 2, both 10.6 ns into the cycle):

.. code-block:: text

   ERROR at 57531.25 ns: configuration fetch, cycle 4, 10.6 ns after the edge: configuration captured on an
   acknowledge older than the request raised at 57518.75 ns

Even then the captured copy was a whole earlier ``CONFIG`` and the next packet fetched the new one, so the torn
capture that the review describes does not follow from an old acknowledge here. With the status merged at every
``pclk`` edge of a request, ``RESYNC`` was merged four times in each of the 30 trials that the bench prints, and it
counted 180 errors a seed. The sign-off command's clock-domain
crossing check was not run for this record.

R21, stale SRAM reads
---------------------

``tests/sram_reads/lugworm_sram.sv`` is a read model with the wrapper's name and ports, and ``scan_en`` besides,
which the wrapper with port clock gates adds and which is left open on today's wrapper. It takes requests at the
rising edge, writes and reads at the falling edge with the macro model's 3 ns, and makes each port's read data
undefined 1 ns after every rising edge, so that data is defined only in the cycle after a selected read of that
port. The simulator has two states and would turn X into a constant, so undefined data is a fresh random word.
``tests/sram_reads/run.sh`` builds the bench with the model in place of ``rtl/lugworm_sram.sv`` and runs the twelve
runs of ``tb/run.sh`` through that script. Every run must report the model in all ten places.

The model replaces the wrapper, so the clock seen by the macro does not exist in that build, and the wrapper's
ports do not carry it. The clock assertion therefore runs in a second build with the real wrapper and a check bound
into the kit's macro model by its own pins (``tests/sram_reads/lugworm_sram_clock_check.sv``). It counts every
rising edge of ``clk0`` and ``clk1`` in func (``scan_en`` low) with the port's ``csb`` high. It is armed from the
first core cycle in which any port of any macro gets no edge, which shows that the gates exist, and from then on an
edge with the select off is an error, as are any counted before. Today's wrapper never skips an edge, so the check
reports the port clocks as following ``clk`` and is not armed. Every run must report the check in all ten macros.

We planted one fault for the stale read: a scratch copy of ``lugworm_data_buffer`` with one more register stage
between the bank read and its capture, so that the banks' port 1 data is captured a cycle late. A bank of one
antenna is read at most every other cycle, so on the gated wrapper the late capture still finds the word of the last
read. We used the wrapper with port clock gates from commit 9b4e1fa as a scratch copy for the gated runs.

.. list-table:: Bank data captured a cycle late
   :header-rows: 1

   * - Bench
     - Today's wrapper
     - Gated wrapper
   * - ``tb/run.sh``
     - 0 of 12 pass, every tone wrong
     - 10 of 12 pass, every output tone right
   * - With the read model
     - 0 of 12 pass
     - 0 of 12 pass, every tone wrong

On today's wrapper the kit's model catches the mutant, since every unselected edge empties ``dout``. On the gated
wrapper the plain bench finds every output tone right and fails only because the longer capture path slows the bank
reads, which gives latencies of 52 and 168 cycles in the back-to-back latency runs (``latency_m8``,
``latency_m16``). A late capture that cost no throughput would survive ``tb/run.sh``. The read model catches it on
the data.

The clock check was seen to fail on a scratch copy of the gated wrapper whose port 1 gate enable was tied high, the
review's second mutant. Port 0 showed the gates at the first core cycle, and every run stopped there:

.. code-block:: text

   [13000] %Error: lugworm_sram_clock_check.sv:59: Assertion failed in
   lugworm_tb.dut.u_data_buffer.u_sram_d0.u_macro.u_clock_check: SRAM clock check: 10 port edges with the select
   off in func before the gates were first seen

On the gated wrapper as committed the check was armed in every run and counted no such edge, for example 9,728
port edges of D0 and 70,864 of E in the workload run.

R22, the oscillator word's load
-------------------------------

Both mutants are caught by the bench's own runs, so no new test was needed. On a scratch copy the two registers of
``word`` in ``lugworm_midamble_estimator`` were loaded only when ``scaled_valid`` was high, and in a second copy only
when ``word_done`` was high. Either way the lower bits are limited from the upper bits of the word before.

.. list-table:: Word load mutants under ``tb/run.sh``
   :header-rows: 1

   * - Load enable
     - Runs failed
     - First word errors
   * - ``scaled_valid``
     - ``sequence``, ``sequence_stalls``, ``resets``, ``osc_limit`` (3,399 errors)
     - ``osc_limit_20mhz_high`` word 0 is 1089, expected 2047; the made packets' word 1 is 2047, expected 0
   * - ``word_done``
     - the same and ``latency_m4``, ``latency_m8``, ``apb``, ``review``
     - the same, and the word settling check reports upper bits changed at the edge before the load

The made packet whose second midamble sends the limited word 2047 is followed by one that must send 0, which is the
review's case of a saturated word followed by a small one. Under both mutants it sends 2047 again.

Not run
-------

The benches ran on the RTL only. The sign-off command's clock-domain crossing and mutant checks were not run for
this record, and no netlist was simulated.
