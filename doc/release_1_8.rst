Lugworm-CE release 1.8
======================

Release 1.8 is release 1.7's design and layout with a new testbench reset check and one more rule in the interface.
The testbench now judges the first reset of each run from the first ``clk`` edge with ``rst_n`` low, so sign-off's
mutants check runs again and passes. The interface states that a packet starting just after ``presetn`` ends may take
the defaults even when a ``CONFIG`` write has already completed. RTL, constraints, layout, views and pins are release
1.7's, file for file.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - The first reset of each run is judged from the first ``clk`` edge with ``rst_n`` low, and the design's
       assertions come on when it ends
     - ``tb/lugworm_tb.sv``, ``tb/README.rst``
     - the reset run passes from any random start, and sign-off's mutants check judges the design again
   * - The mutants row leaves the pending list
     - ``tb/pending``
     - eleven pending items, all misses of the memory release
   * - For a packet whose first tone is accepted less than 85 ns after ``presetn`` ends, a write that completes after
       ``presetn`` ends may or may not be taken
     - ``doc/interface.rst``, Where requests meet
     - documents only; ``make presetn-window`` shows the RTL's worst case just under 65 ns

Figures
-------

Release 1.8's figures come from run R9, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``c31833f``, which ended SIGNOFF OPEN with 29 passed, open only on the eleven pending items, and run R10,
``signoff run --release`` at ``7c5112d`` on run R9's build, which failed on them alone, with 30 passed (run record
Release 1.8).
Its layout files equal release 1.7's, so every timing, power and layout figure is release 1.7's (Lugworm-CE release
1.7, Figures), and every figure through a macro is an estimate. The mutants check caught 29 of 30 mutants of its
default draw and 19 of 20 in control logic, above the bars of 85% and 70%. Survivors 14 and 90 are those of every
release since 1.1, and each has its own test in ``make mutant-tests``.

What is known to be missing or unchecked
----------------------------------------

- The block is not signed off: read setup at ss, tt and ff, the pulse width at ss and tt, and the read data slew at
  every corner stay pending as misses of the memory release.
- The data symbols' pilot rule is unchecked against the NGV-Data field of IEEE Std 802.11bd-2022.
- The 85 ns after ``presetn`` rests on the RTL's 65 ns and the ``CONFIG`` window's own allowance for path delays,
  not on a run of the netlist. No test places ``presetn`` inside a packet's fetch window.
- The RTL's own assertions have no ``disable iff`` on the core's reset. The testbench holds them off until the first
  reset ends.
- Carried from release 1.7: the drawn netlist leaves out the bit line coupling and the array cells' own contacts,
  the tt and ff phases are bracketed, and sign-off's models check was not run.
