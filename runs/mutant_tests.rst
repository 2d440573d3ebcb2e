Own tests of mutants 14, 21 and 90
==================================

Sign-off's mutant check of release 1.3 (run M2) caught 28 of the 30 mutants of its default draw and 19 of the 20 more in
control logic, above both bars, and left three survivors:

.. code-block:: text

   survivor 14 (all): rtl/lugworm.sv:188: status_event is never reset
   survivor 21 (all): rtl/lugworm_interpolator.sv:230: u_interpolator.fetch_kind[1] stuck at 0 in
       'fetch_kind == KindInterpolate', in the logic of u_interpolator.request_next (Yosys's $eq, pin A, bit 1 of 2)
   survivor 90 (control): rtl/lugworm_refiner.sv:111: u_combiner.u_refiner.valid_model is never reset

The locked testbench cannot reach 14 or 21. Mutant 14 shows only when the core leaves a reset without a clock edge
inside it, which needs the synchronizer bypass (``test_mode`` high) and a stopped clock, and the bench resets in
functional mode with ``clk`` running. Mutant 21 shows only for a block record with code 3, which control never
writes. We wrote one bench for each, in ``tests/mutants/``, from what the specification requires: a core reset
clears every pending status event (section Resets), and a block without a new midamble takes ``H_prev`` alone
(section Interpolator), so it never reads ``H_next``. The folder's README describes both benches.
``status_reset_tb`` reaches only states that the ports can produce. ``request_next_tb`` drives code 3 at the
interpolator's inputs, a state that no input at the ports can produce.

``make mutant-tests`` applies each mutant as a patch to a copy of the RTL in the build folder and runs the bench on
the RTL as committed and on the copy, in two states (Verilator 5.046) and in four (the tools folder's simulator). It
passes only when every run on the RTL passes and every run on a mutant fails with the lines of the test's
``.expected`` file. The runs below were made on the RTL of release 1.3 (commit ``ea7f897``, which later commits
leave unchanged), with two threads. The target took 30 s.

.. list-table:: Results of make mutant-tests
   :header-rows: 1

   * - Test
     - RTL
     - Two states
     - Four states
   * - ``status_reset``
     - as committed
     - pass, 24 trials
     - pass, 24 trials
   * - ``status_reset``
     - mutant 14
     - fail, 1 error
     - fail, 1 error
   * - ``request_next``
     - as committed
     - pass, 9 records
     - pass, 9 records
   * - ``request_next``
     - mutant 21
     - fail, 3 errors
     - fail, 3 errors

The errors on the mutants, the same in both simulators:

.. code-block:: text

   ERROR at 21043.70 ns: test_mode 1, clocks stopped after edge 1 of the tone, core reset: STATUS 00000001, expected 00000000
   ERROR at 5975.00 ns: record 2 (unused code 3, k = 2): 208 reads of H_next, expected 0
   ERROR at 11850.00 ns: record 4 (unused code 3, k = 1): 104 reads of H_next, expected 0
   ERROR at 36200.00 ns: record 7 (unused code 3, k = 16): 1664 reads of H_next, expected 0

Mutant 14 fails one trial of 24. The 12 trials with ``test_mode`` at 0 pass on it, as expected, because the
synchronizer's first edge reloads ``status_event`` from reset flops. The trial without a reset read ``RESYNC`` in
both modes, so the tone did raise the event that the reset must clear. On the RTL, the interpolated records read
``H_next`` 208 times for k = 3 and 1,560 times for k = 16, and none for k = 1, as the README's table requires.

The first four-state runs of ``status_reset_tb`` failed on the RTL as committed, on the RTL's own assertions at the
first ``clk`` edge (6.25 ns). The bench started with ``rst_n`` at 0, so no falling edge ever set the asynchronous
resets, and the flops stayed unknown until that edge. Both benches now hold their resets high for 1 ns and then
pull them low, after which every run on the RTL passes in four states. The first two-state run of
``status_reset_tb`` missed the tone altogether, because the bench changed it at the same rising edge that sampled
it. It now drives and samples at falling edges, as the sequence of ``request_next_tb`` does.

We saw the target fail on five bad inputs, each in a scratch copy of the checkout:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - ``status_reset`` given mutant 21's patch
     - the mutant did not fail a check in two_state
   * - Interpolated blocks of one symbol no longer skipped in the RTL as committed
     - the RTL as committed does not pass in two_state
   * - A line in ``request_next.expected`` that the mutant does not print
     - the mutant failed in two_state, but not with every line of tests/mutants/request_next.expected
   * - No four-state simulator given
     - SIMULATE, the four-state simulator's script, is not set
   * - A patch whose context is not in the RTL
     - tests/mutants/request_next.patch does not apply

Sign-off's mutant check was not run again. It still counts 14 and 21 as survivors, since it runs only the locked
testbench. ``status_reset_tb`` uses the ports alone and could run there as another bench of the same top;
``request_next_tb`` is a unit bench and reads the SRAM wrapper's selects inside the unit. Survivor 90 of the control
draw had no own test then; the next section gives it one.

Mutant 90 of the control draw
-----------------------------

Survivor 90 of the control draw leaves ``valid_model``, the flag of the refiner's first update stage, without its
reset. Like ``status_event`` it reloads from a reset flop at every ``clk`` edge, so it shows only after a reset with
no clock edge inside it. With ``test_mode`` high the first edge after such a reset passes the stale flag on, and the
refiner writes the correction store C three edges later with the beat that was in its pipeline. The specification
requires a core reset to clear the pipelines, and C is only written with the update of a tone that has been
equalized, so no write may follow the reset before a new packet.

The new bench ``refiner_reset_tb`` stops ``clk`` while the first symbol of a flushed two-symbol block leaves,
after edges 0 to 10 of its first output tone, and resets the core while the clock stands still. After the reset it
requires 40 cycles without a write to C, an output tone or an oscillator word, and then a second packet with 104
output tones, one ``out_last`` and 104 writes to C. A trial without the reset shows that the stopped pipeline held a
write. The tests folder's README describes the bench in full.

The ports cannot show this mutant, so the bench reads one net inside the design, ``c_write`` at the top level. The
stray write also sets a mark in the written-this-block vector, but the next block clears every mark at its start
before any symbol reads one, and C is read only under a mark. In a scratch run of the bench that printed the outputs
at the ports in every ``clk`` cycle, the RTL and the mutant gave the same 26,633 lines. In the same run, on the
mutant, the first block after each of the nine failing resets started with one stale mark and cleared it, while every
block on the RTL started with none.

``make mutant-tests`` ran the three tests on the RTL at commit ``3832921``, whose RTL differs from release 1.3's
only in a comment of the interpolator, with two threads. It passed in 66 s, with the SRAM views already built. The
first two tests gave the results and lines shown above.

.. list-table:: Results of make mutant-tests for refiner_reset
   :header-rows: 1

   * - RTL
     - Two states
     - Four states
   * - as committed
     - pass, 24 trials
     - pass, 24 trials
   * - mutant 90
     - fail, 9 errors
     - fail, 9 errors

The mutant fails the nine trials with ``test_mode`` at 1 that stop the clock after edges 2 to 10. Both simulators
print the same nine lines, which are the lines of ``refiner_reset.expected``. The runner shows the first five:

.. code-block:: text

   refiner_reset, clean RTL, two_state: BENCH PASS (exit 0)
   refiner_reset, mutant RTL, two_state: BENCH FAIL (9 errors) (exit 0)
   ERROR at 207343.75 ns: test_mode 1, clock stopped after edge 2 of the first output tone, core reset: 1 write(s) to C, expected none
   ERROR at 222018.75 ns: test_mode 1, clock stopped after edge 3 of the first output tone, core reset: 1 write(s) to C, expected none
   ERROR at 236706.25 ns: test_mode 1, clock stopped after edge 4 of the first output tone, core reset: 1 write(s) to C, expected none
   ERROR at 251406.25 ns: test_mode 1, clock stopped after edge 5 of the first output tone, core reset: 1 write(s) to C, expected none
   ERROR at 266118.75 ns: test_mode 1, clock stopped after edge 6 of the first output tone, core reset: 1 write(s) to C, expected none
   refiner_reset, clean RTL, four_state: BENCH PASS (exit 0)
   refiner_reset, mutant RTL, four_state: BENCH FAIL (9 errors) (exit 0)
   ...
   PASS mutant test refiner_reset

The trials that stop after edges 0 and 1 pass on the mutant, because the first tone has not yet reached the update
stages. Every trial with ``test_mode`` at 0 passes on it, because the synchronizer's first edge reloads the flag.

We saw the test fail on two bad inputs, each in a scratch copy of the checkout:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - ``refiner_reset`` given mutant 14's patch
     - the mutant did not fail a check in two_state
   * - The refiner never writes C, in the RTL as committed
     - the RTL as committed does not pass in two_state, with 24 errors, the first being ``no write to C when clk
       ran again, so the refiner held no update``

Sign-off's mutant check was not run again. It still counts 90 as a survivor of the control draw, since it runs only
the locked testbench, and ``refiner_reset_tb`` reads a net inside the design, which that testbench may not do.
