Review findings on release 1.1
==============================

Three findings on release 1.1 were mended in commits ``3e32a7a`` and ``040d50b``. Neither release's RTL, layout
or committed views changed. The patch gained a testbench check and a unit reference, and the Makefile's sign-off
recipe was split.

Settling of the limited word
----------------------------

The word register's lower eleven bits are limited from its upper five bits as they were registered one edge
earlier (release 1.1 gate-level plan, Where the change can be made). A word is therefore final only from the cycle
after ``word_done``, and until now only the comparison with the model covered that. The patch adds
``tb/lugworm_tb_word_check.sv``, which ``tb/lugworm_tb_word_binds.sv`` binds into the patched midamble estimator.
At each edge after ``osc_valid`` rises, it compares the word's upper bits as sampled at the load edge with those
sampled one edge before, and fails the run if they differ or are unknown. ``tb/run.sh`` of the patched copy
compiles both files, fails a run whose log lacks the check's count, and fails if no run checked any load.
``make test`` now runs the copy's ``tb/run.sh`` (target ``eco-function``).

On the patched RTL all twelve runs passed, with 185 loads checked.

.. list-table:: Loads checked per run on the patched RTL
   :header-rows: 1

   * - Run
     - Loads
     - Run
     - Loads
   * - ``workload``
     - 20
     - ``sequence_stalls``
     - 5
   * - ``latency_m4``
     - 12
     - ``apb``
     - 8
   * - ``latency_m8``
     - 12
     - ``resets``
     - 71
   * - ``latency_m16``
     - 6
     - ``review``
     - 8
   * - ``stalls``, seed 1
     - 10
     - ``stalls``, seed 6
     - 10
   * - ``sequence``
     - 5
     - ``osc_limit``
     - 18

The bad input was a scratch copy of the patched RTL that releases a word one cycle earlier: the release condition
``(osc_state == OscNextData) && word_ready`` became ``... && (word_ready || word_done)``. Eight of the twelve runs
then failed. In four of them the settling check gave every error, so the model comparison alone would have passed
them. Those early words still had the right value, because their upper bits changed only between all zeros and
all ones, and the limit is off for both.

.. list-table:: The same runs on the scratch copy
   :header-rows: 1

   * - Run
     - Errors
     - From the settling check
   * - ``latency_m4``
     - 4
     - 4
   * - ``latency_m8``
     - 2
     - 2
   * - ``apb``
     - 6
     - 6
   * - ``review``
     - 2
     - 2
   * - ``sequence``, ``sequence_stalls``
     - 5 each
     - 4 each, and one word that differed from the model
   * - ``resets``
     - 37
     - 36, and one word that differed from the model
   * - ``osc_limit``
     - 518
     - 3, and 515 tones or words that differed from the model
   * - ``workload``, ``latency_m16``, both ``stalls``
     - 0
     - 0

.. code-block:: text

   ERROR at edge 28941 (latency_m4): oscillator word loaded with its upper bits 00000 changed from 11111 at the
   edge before in lugworm_tb.dut.u_midamble_estimator.u_word_check

The check judges only the upper bits' stability. It does not recompute the lower bits. The sign-off command's
bench does not compile it, as with the table index checks, because that bench may not reach inside the design.

The tracker unit reference
--------------------------

``tests/unit/tracker_vectors.py`` computes the unit bench's expected oscillator words itself. In the patched copy
its reference now limits the word to -2,048 to +2,047, and its scenario gains a fifth packet at M = 4 whose second
midamble is turned by 0.3 of a turn. The scenario's words become 562, 15, -22, 25, -26, 1, -5, 2047 and -2048, and
the script fails unless some word stops at each limit. The reference is compared with the model before any vector
is written. The copy's five tracker runs passed, and ``make test`` now runs them (target ``eco-function``).

Two bad inputs were tried. With the reference's old 16-bit clamp, the script stopped with "reference and model
disagree on entry predictions". With release 1.0's estimator in place of the patched one, the tracker run
``back_to_back`` failed with 670 errors, the first being ``oscillator word 8: -6740, expected -2048``.

make -n signoff
---------------

The recipe of ``make signoff`` joined calls of ``$(MAKE)`` and of the sign-off command in shell lines with ``if``,
``&&`` and ``||``. Make runs a line that holds ``$(MAKE)`` even under ``-n``, so ``make -n signoff`` started real
runs. The same was true of ``own-checks`` and ``eco-checks``. Each step is now a target of its own, and ``signoff``
runs them with ``$(MAKE) -k -j1``, so that every step still runs after a failed one and the target still fails. A
line that calls make now does nothing else. ``own-checks`` and ``eco-checks`` use the same pattern.

In a clean checkout of ``1bcd251`` with run H's build copied in, ``make -n signoff SIGNOFF_FLAGS=--record
NUM_CORES=8`` exited 0 after printing 469 lines, among them both sign-off commands:

.. code-block:: text

   signoff run signoff/lugworm.toml -D build=build/full -j 8 --record
   signoff run signoff/lugworm_eco.toml -D build=build/full -j 8 --record

No sign-off process started, no file in the build folder was newer than a marker made just before, and the
checkout stayed clean. Under ``-n`` the content stamps count as remade, so the printout also lists stages that a
real run skips. With an empty build folder ``make -n signoff`` prints the flow's stages and then stops at the
hand-off views, whose inputs the flow's own steps write and no rule of this Makefile makes. It started nothing there
either.
