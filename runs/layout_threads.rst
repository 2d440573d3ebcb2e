Layout thread count
===================

Synthesis and the layout give byte-equal results at one thread count, and release 1.3's committed views were built
at 14 threads (run M2), while the Makefile's ``NUM_CORES`` defaults to 8. The Makefile now runs synthesis and
every layout stage at ``LAYOUT_THREADS`` (14), whatever ``NUM_CORES`` gives sign-off and the other steps.

Runs
----

In a clone of the main line, with no thread count given, ``make BUILD=build/full gds`` was run four times (runs W1
to W4 in the table of runs): at ``acb2212`` (the change of thread count) with the build folder empty, then after
pulling each of ``6f2acaa``, where the SRAM clock step went to one corner a session (run record SRAM clock step one
corner a session) and the flow's stamp redid every stage from the synthesized netlist, ``a6c891f``, whose changed
comments in the constraints redid synthesis and every stage after it, and ``2b8e2b4``, whose changed comment in
the interpolator's RTL did the same. Each later build thus redid every layout stage on the same folder.
The first took about three minutes from the SRAM views to the GDS.

.. list-table:: Against run M2's build
   :header-rows: 1

   * - File
     - ``acb2212``
     - ``6f2acaa``
     - ``a6c891f``
     - ``2b8e2b4``
   * - ``6_final.v``
     - equal
     - equal
     - equal
     - equal
   * - ``6_final.def``
     - equal
     - equal
     - equal
     - equal
   * - ``6_final.gds``
     - equal
     - equal
     - equal
     - equal

The second build then ran the own lag check (``make check-sram-lags``) with run M2's sign-off parasitics, which
passed with no lag grown by more than 0.35 ns, and the third the slew limit test (``make slew-test``), which passed
in both modes at all three corners and caught its planted design limit. The hand-off views were not rebuilt from these builds, since they derive from the same
final database as run M2's.
