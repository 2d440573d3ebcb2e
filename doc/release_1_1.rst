Lugworm-CE release 1.1
======================

Release 1.1 limits the oscillator correction word to the 12-bit signed range, -2,048 to +2,047 units of 2^-16 turn
per symbol (about +-7.8 kHz at 20 MHz and +-3.9 kHz at 10 MHz), where release 1.0 saturated it at 16 bits. The front
end's synthesizer takes a step of at most 12 bits per word, and a larger word, as a midamble corrupted by
interference or an offset beyond the specified range can give, must never reach it. The limited word is the one
sent on ``osc_word`` (sign-extended to 16 bits), the one that the phase tracker folds in, and the one that becomes
``uprev`` for the next estimate. Within the specification's offsets every word lies inside the range, and every
test case of release 1.0 gives the same outputs on both releases.

The change is a metal-only ECO on release 1.0's final routed and filled database. Release 1.0's RTL and scripts
stand unchanged, so ``make signoff`` still rebuilds release 1.0 byte for byte and signs it off with
``signoff/lugworm.toml``. The specification, model, RTL and testbench changes are one patch,
``eco/osc_limit.patch``, which make applies to a copy of the checkout. ``eco/osc_limit.tcl`` makes the change on
the layout, and ``signoff/lugworm_eco.toml`` signs it off with the same locked limits, a frozen comparison with
release 1.0 and its own targets.

What changed
------------

The word register keeps the 16-bit saturation in its upper five bits, and its lower eleven bits take the inverted
sign when the registered bits 14 to 11 differ from the sign. ``osc_word`` and ``uprev`` take the sign in bits 15 to
11. The lower bits are final in the cycle after ``word_done``, the earliest in which a word is released, so the
word leaves at the same cycle as before. The limit is taken from the registered bits because the unregistered ones
come from cells too weak to reach any spare within the slew limit (run record Release 1.1 gate-level plan).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Masks that change
     - li1, mcon, met1, via, met2, via2, met3, via3 and met4, the layers that the frozen comparison does not hold
   * - Masks kept
     - every base layer, via4 and met5 (frozen comparison: base layers, via4 and met5 unchanged)
   * - Spare cells used
     - 16 of 576: in cluster 22 ``buf_1``, ``inv_1``, ``inv_2``, ``nand_1``, ``nand_2``, ``nor_1``, ``mux_1``; in
       cluster 34 ``nor_1``, ``inv_1``, ``inv_2``, ``nand_2``, ``mux_1``; in cluster 48 ``nand_1``, ``nand_2``,
       ``inv_1``, ``mux_1``
   * - Spare cells left
     - 560, in 72 clusters (69 untouched; cluster 22's flop, cluster 34's second NAND, buffer and flop, and cluster
       48's NOR, second inverter, buffer and flop)
   * - Cells added, moved, removed, resized
     - 0, 0, 0, 0
   * - Nets rerouted
     - 26 (16 new, 2 overflow nets, 5 register outputs, 3 tie nets), the plan's bound

Figures
-------

Release 1.0's figures come from run G (``make signoff`` on a clean checkout of ``d2c1ab3``). Release 1.1's come
from run E1, the ECO on a copy of run G's build signed off by group without DRC and LVS (run record Release 1.1
ECO), and run H, ``make signoff`` from a clean checkout of ``256a45a``, gave the same figures with SIGNOFF PASS for
both configurations, DRC and LVS clean (run record Release 1.1). Run I, ``make signoff`` from a clean checkout of
``1bcd251`` followed by ``signoff run signoff/lugworm_eco.toml --release`` on the same build, gave them again with
SIGNOFF PASS for both configurations and passed the release bars with nothing open (run record Release 1.1, Run I
and the release bars). Paths through the SRAMs rest on their typical-only view, so those figures, the power and the
drop are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 1.0, run G
     - 1.1, runs E1 and I
   * - Setup at ss_100C_1v60 (``func``, ``shift``)
     - no negative slack
     - +0.990 ns, +14.92 ns
     - +0.990 ns, +14.92 ns
   * - Setup on the changed logic at ss_100C_1v60
     - no negative slack
     - about +3.0 ns
     - +1.56 ns (ECO stage's extraction)
   * - Hold at ff_n40C_1v95
     - no negative slack
     - +0.095 ns
     - +0.095 ns
   * - Latency, cycles per held symbol
     - at most 22, at most 112
     - 21, 105
     - 21, 105
   * - Power on the bench's workload
     - none
     - 125.1 mW
     - 125.1 mW
   * - Static drop per rail
     - within 3%
     - 0.04%
     - 0.04%
   * - Die area
     - at most 5,700,000 um2
     - 5,632,615 um2
     - 5,632,615 um2
   * - Cells added, moved, removed, resized; nets rerouted
     - 0; at most 26
     - none
     - 0; 26
   * - Testbench: lines and branches, mutants
     - 90%, 85% and 70%
     - 100%, 29 of 30 and 19 of 20
     - 100%, 29 of 30 and 19 of 20
   * - Equivalence with the RTL and the resynthesized netlist
     - pass
     - pass
     - pass
   * - DRC and LVS
     - clean
     - clean
     - clean in runs H and I

Views
-----

``views_1_1/`` holds release 1.1's abstract LEF, a timing view per mode and corner, each mode's constraints and
``release.txt``, the sizes and checksums of its GDS, routed database, netlist and SPEFs. ``make handoff-eco`` builds
them from the ECO's layout and fails unless the abstract equals release 1.0's. A top reads again the GDS, the
netlist, the timing views and the SPEFs (integration notes, Release 1.1).

What is known to be missing or unchecked
----------------------------------------

- Release 1.0's open points stand (the release note of release 1.0).
- The lower word bits are final only from the cycle after ``word_done``. A check bound into the patched estimator
  judges that in every run of ``tb/run.sh`` and ``make test``, but sign-off's bench runs do not compile it (run
  record Review findings on release 1.1).
- The ECO stage times with the router's extraction.
