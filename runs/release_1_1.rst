Release 1.1
===========

Run H is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` from a clean checkout of commit ``256a45a`` into an
empty build folder. It rebuilt release 1.0 from the RTL to GDS, signed it off, made the ECO on that layout, built
the ECO's hand-off views and signed it off with ``signoff/lugworm_eco.toml``. A first start of the same commit
stopped when the disk filled, and a second found a stale sign-off folder from it (``SIGNOFF ERROR ... holds files
that signoff did not write``); the folder was removed and the run started again on the build that the second start
had made from the clean checkout.

.. code-block:: text

    SIGNOFF PASS lugworm: 31 passed; not applicable: frozen, levels, record
    rail VDD: ... worst drop 6.98 mV (0.388% of 1.8 V)      (fed at the strap ends)
    rail VSS: ... worst drop 7.22 mV (0.401% of 1.8 V)
    SIGNOFF PASS lugworm_eco: 32 passed; not applicable: levels, record
    PASS eco checks

Release 1.0's ``rebuilt`` check passed 10 of 10, so the rebuild gave release 1.0's views, GDS, database, netlist
and SPEFs byte for byte. The ECO's run passed DRC and LVS, the frozen comparison (cells added, moved, removed and
resized 0, nets rerouted 26), the goals, both faults and its 11 rebuilt items; ``views_1_1/release.txt`` equals the
one built. Its main figures equal run E1's: setup +0.990 ns at ss, hold +0.095 ns at ff, 125.1 mW, 0.04% drop. The
run wrote both configurations' rows into ``runs/signoff.csv``.

Run H's build was not given ``signoff run signoff/lugworm_eco.toml --release``: the session's time ran out before it
could be started. Run I below made it.

Run I and the release bars
--------------------------

Run I is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` from a clean checkout of commit ``1bcd251``, which holds
the review findings (run record Review findings on release 1.1), followed on the same build by ``signoff run
signoff/lugworm_eco.toml -D build=build/full --release -j 8``. The build folder was a copy of run H's, so make
redid only the stages whose inputs had changed: the patched copy (the patch had gained the settling check and the
tracker reference), both sets of hand-off views, both sign-off runs and both sets of own checks. The flow, the
resynthesis of the copy and the ECO on the layout were not redone, since their inputs were unchanged. ``make
signoff`` took 1 hour 31 minutes and the release run 37 minutes, on 8 threads.

.. code-block:: text

    SIGNOFF PASS lugworm: 31 passed; not applicable: frozen, levels, record
    PASS own checks
    rail VDD: ... worst drop 6.98 mV (0.388% of 1.8 V)      (fed at the strap ends)
    rail VSS: ... worst drop 7.22 mV (0.401% of 1.8 V)
    decap total in build/full/results/sky130hd/lugworm/base/6_final.def: 237616 instances, 9365.249 pF
    SIGNOFF PASS lugworm_eco: 32 passed; not applicable: levels, record
    PASS eco checks
    make signoff exit 0

    PASS  frozen       7 of 7 items passed, 215 s
    PASS  drc          3 of 3 items passed, 1478 s
    PASS  lvs          10 of 10 items passed, 840 s
    PASS  faults       2 of 2 items passed, 718 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lugworm_eco: 33 passed; not applicable: levels      (--release)

Release 1.0's ``rebuilt`` check passed 10 of 10 and the ECO's 11 of 11, so both sets of committed views equal the
ones built. ``--record`` wrote the same figures into ``runs/signoff.csv``, which stayed unchanged, and the release
run held the ECO's 20 recorded figures to it. Nothing was open. The figures equal run H's: setup +0.990 ns at
ss_100C_1v60, hold +0.095 ns at ff_n40C_1v95, 125.14 mW on the bench's workload, 0.04% static drop fed along every
met5 strap. Paths through the SRAMs, the power and the drop rest on the SRAMs' typical-only view and are estimates.
The tag ``v1.1.1`` marks ``1bcd251``.
