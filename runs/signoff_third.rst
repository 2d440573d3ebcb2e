Whole sign-off on the final testbench
=====================================

The whole run of the previous record started before the last two testbench commits, so ``make signoff`` was run
again on commit ``abde637``. Every flow stage was found up to date by its content stamp, so the layout is run D's,
and the sign-off command ran whole on it with the new bench, then the project's own checks.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  slack        45 of 45 items passed, 207 s
   PASS  gatesim      22 of 22 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 757 s
   PASS  lvs          10 of 10 items passed, 768 s
   PASS  drc          3 of 3 items passed, 1315 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lugworm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS own checks

The record check now compares against the figures that run D wrote, and all 17 lie within their 2%. The figures
are run D's: setup slack +0.626 ns at ss_100C_1v60 in ``func`` and +15.88 ns in ``shift``, hold slack +0.107 ns
at ff_n40C_1v95, 124.6 mW on the workload, 0.04% static drop, no router or deck violations, 100% of lines and
branches, and 29 of 30 and 19 of 20 mutants caught.
