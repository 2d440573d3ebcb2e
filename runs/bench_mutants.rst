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

Survivors left
--------------

These survive, and we found no test at the ports that can reach them. Each is listed as a weakness of the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test reaches it
   * - Default draw 14, ``status_event`` never reset
     - The flop reloads at every ``clk`` edge from a flop that is reset, and every reset the specification allows
       spans at least two ``clk`` edges, so a random start value is gone before the register file leaves reset.
       A copy with the reset removed passes every run from zero, random and all-ones starts.
   * - Default draw 90, ``u_refiner.valid_model`` never reset
     - The same reload at every edge. A stray value could at most make one write to C, which the next block start
       makes invisible.
   * - Second draw 90, ``scaled_part_valid`` never reset
     - The same reload at every edge.
   * - Second draw 2, tracker ``engine[2]`` stuck
     - It starts one extra CORDIC rotation after a training update, which ends more than 100 cycles before the next
       request and never changes an angle. We believe no input can observe it, but this was not proved.
   * - Second draw 8, the refiner's -32768 saturation constant
     - It needs the running correction to pass -32768. A rough bound with 12-bit inputs keeps it below about
       15,000, and no generated scenario came near. This is an argument, not a proof.
