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

Not run: ``signoff run signoff/lugworm_eco.toml --release`` on run H's build. The session's time ran out before it
could be started, so release 1.1 is signed off by run H but has not passed the release bars, and the tag ``v1.1``
marks the signed-off commit only.
