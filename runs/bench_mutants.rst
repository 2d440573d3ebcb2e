Mutants and coverage of the testbench
=====================================

The sign-off command's coverage and mutant checks were run on the RTL with the eleven bench runs, first on the
default draw of mutants and then on a second draw (``--seed 2``). The bench was then extended for the survivors
that a test from the specification can reach, and for the branches that were not yet covered.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants caught, all
     - Mutants caught, control
   * - Default draw, before
     - 100%
     - 98.66% (515 of 522)
     - 29 of 30
     - 19 of 20
   * - Default draw, after
     - 100%
     - 100% (522 of 522)
     - 29 of 30
     - 19 of 20
   * - Second draw, before
     -
     -
     - 27 of 30
     - 19 of 20
   * - Second draw, after
     -
     -
     - 28 of 30
     - 19 of 20

The commands were ``signoff run signoff/lugworm.toml --only coverage,mutants -j 4`` and the same with
``--only mutants --seed 2``, each with its own output folder. No coverage exclusion is needed.

Tests added
-----------

- The drain before a midamble or training symbol (review finding R9) is now checked at the ports: the second tone of
  such a symbol must not be accepted while more than 16 output tones of earlier blocks are still to leave. The bound
  of 16 comes from the latency chain and the skid buffer. With either wait removed from a copy of the RTL, the stall
  and sequence runs fail.
- The reset bypass with ``test_mode`` high, for each reset alone and both, in mid-packet, with an access in the
  first cycle after each reset. This catches the second draw's mutant 12.
- ``STATUS`` reads as 0 after the power-up resets, from a random start state.
- Four packets made in the bench with all data tones zero, whose outputs follow from the specification alone: a
  count of data symbols that saturates at 31, pilots inverted against the training symbol (the CORDIC's negative
  half-plane), pilots far ahead of the prediction so that the oscillator word saturates at 32767, and a zero
  correlation that must give angle 0. Their expected outputs were compared with the model.

Every new check was seen to fail on a broken copy of the RTL kept outside the repository.

Survivors
---------

After every table of the RTL was given a defined value at every index, both draws were run again with
``signoff run signoff/lugworm.toml --only mutants -j 4 --seed N``, each into its own output folder. The survivors
are the same five as before, and none of them changes what a port shows under the specification's use. No test was
added for them, because each one needs an input that the specification forbids or a value that the arithmetic
cannot reach. The bench's only changes in this round are the table index checks below, which the sign-off runs do
not compile, and both draws run again after them gave the same figures. That last run of the default draw was part
of ``signoff run signoff/lugworm.toml --only design,bench,coverage,mutants -j 4``, which passed every check with no
line or branch left uncovered.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control
     - Survivors
   * - Default, before
     - 29 of 30 (two more set aside by rule)
     - 19 of 20
     - 14, 90
   * - Default, after
     - 29 of 30
     - 19 of 20
     - 14, 90
   * - Second, before
     - 28 of 30 (one more proved equivalent)
     - 19 of 20 (one more proved equivalent)
     - 2, 8, 90
   * - Second, after
     - 28 of 30
     - 19 of 20
     - 2, 8, 90

We tried to prove each survivor equal to the RTL with the equivalence checker, sequentially from a reset of both
domains. ``make -f tools/mutants.mk mutant-proofs`` repeats the attempts. Each applies one mutant as a patch to a
copy of the RTL and wraps both designs in a shell that stretches every reset to the specification's minimum length,
two edges of its own clock. Without the shell, the inputs after the first reset are free and a reset pulse shorter
than a clock period tells the unreset flops apart. That is a real difference, but not one the specification
allows. Units that the mutant cannot reach were left out as black boxes with free outputs, which makes the proofs
smaller and only widens what they cover. The checker's own listing of what the reset sets shows the unreset flop
of mutant 14 as set to 0, because it loads its reset sources at every edge of the reset.

None of the attempts ended in a proof, so all five stay listed as misses. The checker pairs the registers of the two
designs by name and requires paired registers to agree in every reachable frame. Each flop without its reset
differs from its partner between the assertion of a reset and the next clock edge, so the pairing is dropped, and
no other relation was found within the budget. The checker cannot express that the two agree outside the reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test reaches it
     - Proof attempt
   * - Default draw 14
     - ``status_event`` is never reset
     - It reloads at every ``clk`` edge from flops that are reset, and every reset of the specification spans at
       least two edges, so a stray value is gone before the register file can take an event.
     - no answer
   * - Default draw 90
     - ``valid_model`` of the refiner is never reset
     - The same reload from a reset flop at every edge.
     - no answer
   * - Second draw 90
     - ``scaled_part_valid`` of the frequency estimator is never reset
     - The same reload from a reset flop at every edge.
     - no answer
   * - Second draw 2
     - In the tracker's training update, the CORDIC is started again when it finishes
     - The extra run is a rotation by phase 0, which gives the phasor that the training update has just taken,
       and ends about 16 cycles later. The next request to the tracker comes from the pilots or position 97 of the
       symbol after the training symbol, more than 100 cycles later, and a training update is only taken while
       no request is waiting and the pilot correlation is idle.
     - no answer within the budget, with the estimator, buffer, interpolator and combiner boxed
   * - Second draw 8
     - The refiner's I correction saturates at 0x8800 instead of 0x8000
     - It needs ``c + step`` below -32768. A correction is cleared at every block start and takes at most 15
       updates. A corner decision, the only kind that lets the update grow, needs an estimate below about 2,900,
       which keeps the correction within about 17,000. A small decision moves the estimate towards the held tone
       over the decision, at most about 26,600 from a tone of about 2,900, but by only about 1% of the way at each
       update. This is a bound worked by hand, not a proof.
     - no answer within the budget on the whole design; with the combiner's inputs free the value is reachable,
       so no unit can be boxed

Table index checks
------------------

The bench now holds every table index of the RTL in the range that the specification gives, through checks bound
into the RTL modules (the testbench's description lists them). All eleven runs of ``tb/run.sh`` pass with the eight
checks bound. The sign-off bench is not allowed to reach inside the design and failed its design check on the
first version, which bound the checks from the bench's own file, so the checks now sit in two files that only
``tb/run.sh`` compiles, and the sign-off runs print that none was bound.
Each kind of check was seen to fail on a broken copy of the RTL kept outside the repository, in the ``latency_m16``
run.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Check that failed
   * - The CORDIC applies a fifteenth step
     - CORDIC step 14, in the tracker
   * - The tracker sees every position 16 higher
     - training sign 56 and up
   * - Residual phasors and the read walk wrap after 19 slots
     - residual slot 18, read slot 18
   * - The mark fetch runs to data index 52
     - written-this-block index 52
   * - Each block is recorded one symbol longer
     - ``R(k + 1)`` index 18

The bench prints only its first 40 errors, so two checks were not seen to fail on their own: the step check of the
estimator's CORDIC, behind the tracker's, and the head-slot check, behind the residual and read slot checks.
