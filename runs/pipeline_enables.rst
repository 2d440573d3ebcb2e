Load enables for the estimator and tracker pipelines
====================================================

In release 1.1 the wide pipeline registers of the midamble estimator and the phase tracker reload in every cycle,
whether or not their stage holds a tone. The power plan (Power plan for the next release, candidate C) counts 785
such registers at 2.93 mW on the bench's workload. We gave each of them a load enable taken from the valid bit of
the stage that feeds it, so that a clock gate can stop them while the pipeline is empty. Each enable is exactly
the condition under which the next stage reads the register, so no output, cycle or latency changes.

Registers given an enable
-------------------------

The counts are register bits in the synthesized netlist, where synthesis has already removed constant bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Loads on
   * - Estimator
     - ``e_p1_addr``
     - 8
     - ``tone_midamble``, the condition that sets ``e_p1_en``
   * - Estimator
     - ``capture_word``
     - 32
     - ``read_pending``
   * - Estimator
     - ``e_p0_addr``, ``e_p0_wdata``
     - 40
     - ``emit``, the condition that sets ``e_p0_en``
   * - Estimator
     - ``pilot_index``, ``pilot_i``, ``pilot_q``
     - 35
     - ``emit`` and ``centre_pilot``, the condition that sets ``pilot_valid``
   * - Estimator
     - ``next_i``, ``next_q``, ``previous_i``, ``previous_q``, ``product_first``, ``product_last``
     - 66
     - ``product_load`` (``emit`` and ``window_frequency[2]``), the condition that sets ``product_enable``
   * - Estimator
     - ``term[0]`` to ``term[3]``, ``term_first``, ``term_last``
     - 130
     - ``product_enable``
   * - Estimator
     - ``scaled_low``, ``scaled_high``
     - 61
     - ``total_valid``
   * - Estimator
     - ``scaled``
     - 26
     - ``scaled_part_valid``
   * - Estimator
     - ``word``
     - 16
     - ``scaled_valid`` or ``word_done``
   * - Tracker
     - ``stage_pos``, ``stage_type``, ``stage_negate`` and the eight split products
     - 154
     - ``tone_valid``
   * - Tracker
     - ``rot_i``, ``rot_q``, ``rot_pos``, ``rot_type``
     - 41
     - ``stage_valid``
   * - Tracker
     - ``operand_y``, ``operand_g`` and their four flags
     - 36
     - ``sequence_active``
   * - Tracker
     - ``partial_low``, ``partial_high`` and their four flags
     - 53
     - ``operand_valid``
   * - Tracker
     - ``product`` and its four flags
     - 36
     - ``partial_valid``

That is 414 bits in the estimator and 320 in the tracker, 734 in all. The synthesized netlist now has 43 registers
of the estimator and 8 of the tracker without an enable (456 and 327 in release 1.1's synthesis). They are the
valid bits themselves and the queue pointers and counters, which carry a reset and hold no data.

The estimator's ``word`` keeps its name and loads at ``scaled_valid`` and again at ``word_done`` (review finding
R14). Its lower bits are limited from its upper bits as registered one edge earlier, so the second load is the
one that settles them. To see that the bench holds this, we built a copy of the estimator in which ``word`` loads
at ``scaled_valid`` alone. Four of the twelve bench runs failed on it, ``osc_limit`` with 3,399 errors.

The tracker's ``rot_i`` and ``rot_q`` now hold their last tone while ``stage_valid`` is low. The estimator's
smoothing window also moves in the cycle after an estimate's last tone and takes them in, as it took the
unloaded values before. That entry never reaches an estimate, because the two tail tones are outer tones, which
take their own least-squares value.

Enable duty
-----------

We counted the cycles in which each enable is high in the bench's ``workload`` run (118,063 cycles out of reset,
the same workload as run P1), with a counting module bound into the RTL for this measurement only. Weighted by their
bits, the 734 registers load in 11.5% of the cycles (1.4% in the estimator, 24.6% in the tracker), so a gate on
each enable would be closed in about 88% of them. The power plan's central estimate took 20%.

.. list-table:: Share of the workload's cycles with the enable high
   :header-rows: 1

   * - Enable
     - Cycles
     - Share
   * - ``tone_valid``, ``stage_valid``
     - 40,656
     - 34.4%
   * - ``sequence_active``, ``operand_valid``, ``partial_valid``
     - 10,880
     - 9.2%
   * - ``emit``
     - 2,576
     - 2.2%
   * - ``tone_midamble``, ``read_pending``, ``product_load``, ``product_enable``
     - 2,352
     - 2.0%
   * - ``emit`` and ``centre_pilot``
     - 184
     - 0.16%
   * - ``scaled_valid`` or ``word_done``
     - 42
     - 0.04%
   * - ``total_valid``, ``scaled_part_valid``
     - 21
     - 0.02%

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tb/run.sh``, twelve runs with the table index and word settling checks
     - all pass, 185 word loads checked, latency 21 cycles in every run that measures it, 105 cycles per symbol
   * - ``make model-test``
     - 32 passed
   * - ``make unit-test``
     - every unit bench passes, with the tracker's five runs, the 19 cases and the three fault cases caught
   * - Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
     - all pass, mutant score 96.7%
   * - ``make check-xprop`` on the synthesized netlist, three seeds
     - no control output unknown after reset

Sign-off drew one mutant in the changed enables, ``tone_valid`` held at 1 as the tracker's first-stage enable,
and proved that it changes no output. The two survivors (``status_event`` and the refiner's ``valid_model`` never
reset) are the same as in release 1.1's sign-off and lie outside these units. No survivor needed a test of its own.

Timing at synthesis
-------------------

Synthesis of the changed RTL gives 48,517 cells against 47,144 (release 1.1's run I), with the same 9,732
registers and 0.35% more area. Its own estimate of the layout meets the clock with 0.15 ns to spare (0.04 ns in
run I). Synthesis maps each enable to a multiplexer in front of the flop, because no clock gate is inferred yet.

We read both synthesized netlists in OpenSTA with the ss_100C_1v60 Liberty and the functional constraints, with
ideal clocks and no wire load. The figures below are therefore estimates, useful only for the difference. Every
path from a valid bit into the registers it loads has at least 7.29 ns of slack (``window_pos[2]`` to
``pilot_i`` through ``centre_pilot``). The data paths into these registers are the ones to watch.

.. list-table:: Worst setup slack into each group at ss, ideal clocks, no wires (ns)
   :header-rows: 1

   * - Registers
     - Run I
     - With enables
   * - Estimator ``e_p1_addr``
     - 8.52
     - 8.41
   * - Estimator ``capture_word``
     - 5.21
     - 4.88
   * - Estimator ``e_p0_*``, ``pilot_*``, ``next_*``, ``previous_*``
     - 3.17
     - 2.42
   * - Estimator ``term``
     - 1.42
     - 1.56
   * - Estimator ``scaled_low``, ``scaled_high``
     - 1.94
     - 1.86
   * - Estimator ``scaled``
     - 1.86
     - 2.30
   * - Estimator ``word``
     - 4.45
     - 4.25
   * - Tracker first stage
     - 2.18
     - 1.69
   * - Tracker ``rot_*``
     - 1.96
     - 2.29
   * - Tracker ``operand_*``
     - 8.64
     - 8.63
   * - Tracker ``partial_*``
     - 2.29
     - 2.09
   * - Tracker ``product``
     - 1.76
     - 1.90

The tracker's first stage loses the most, 0.49 ns, and it matters: on release 1.1's final layout its
``ic_high`` registers had 1.01 ns of setup slack at ss, next to the block's worst of 0.990 ns. With a clock gate
in place of the multiplexer the data path is the same as before. Without one, these enables cost that stage
part of its slack and save no power.

What was not done
-----------------

Nothing past synthesis was run, so no layout, clock tree, equivalence check, gate-level simulation or power
figure stands behind this change, and the saving of candidate C is still the power plan's estimate. A trial
synthesis with clock gating turned on in a copy of the synthesis script, which is not part of this change, put in
a single gate, on the APB clock, and none on any register of the core clock. It took the enables of 1,810 register
bits as too late or not timed. The gating of registers with an enable (candidate B) has to settle that before
these enables save anything.
