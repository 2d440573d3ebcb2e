Release 1.1 ECO
===============

Release 1.1 limits the oscillator correction word to the 12-bit signed range. It is made as a metal-only change on
release 1.0's routed and filled layout, with the placed spare cells alone. Release 1.0's RTL and scripts stay as
they are, so make still rebuilds release 1.0's layout, and the ECO is applied to that layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``osc_limit.patch``
     - the RTL change, a diff against release 1.0 that make applies with ``patch -p1`` to a copy of the checkout
   * - ``osc_limit.tcl``
     - the change on release 1.0's final database
   * - ``eco.mk``
     - the rules below, included by the Makefile
   * - ``checks.mk``
     - the ECO's own checks
   * - ``../signoff/lugworm_eco.toml``
     - the ECO's sign-off configuration

Building
--------

Each target works in the build folder given by ``BUILD``, as the rest of the Makefile does.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-source``
     - the checkout's tracked files copied to ``$(BUILD)/eco/src`` with the patch applied
   * - ``eco-design``
     - ``$(BUILD)/eco/design.json``, the copy's design file with every path inside the copy
   * - ``eco-synth``
     - ``$(BUILD)/eco/synth/synth.v``, the copy's RTL synthesized with release 1.0's script and settings
   * - ``eco-layout``
     - the ECO's final database, DEF, netlist, constraints and GDS in the flow's ``eco`` results folder
   * - ``eco``
     - all of the above
   * - ``eco-function``
     - the copy's model tests, its ``tb/run.sh`` with the table index and word settling checks bound into the RTL,
       its unit bench of the tracker and estimator, and the sign-off command's lock, design, bench and mutant
       checks on the copy
   * - ``eco-checks``
     - the ECO's own checks on its final layout

The copy is redone only when the content of the patch or of a tracked file changes, and resynthesis only when the
copy's RTL, its design file, the synthesis script or the constraints change. A hunk that does not apply exactly
fails the copy. The layout stage starts from release 1.0's ``base/6_final.odb`` and ``base/6_final.sdc``, which the
ECO script reads from ``ECO_START_DB`` and ``ECO_START_SDC``, and the flow's own final steps then write the netlist,
DEF and parasitics from its ``6_1_fill.odb``. The GDS gets drawing metal under its pins, as release 1.0's does.

Sign-off
--------

The ECO is signed off with the same locked limits as release 1.0, and its configuration repeats release 1.0's
modes, boundary, structure, crossings, SRAM views and scan. Its ``[frozen]`` table compares the final layout with
release 1.0's, and its goals allow no added, moved, removed or resized cell and bound the rerouted nets. The record
in ``runs/signoff.csv`` keeps the ECO's figures under ``lugworm_eco``, apart from release 1.0's.

CI runs the lock, design, bench and mutant checks of the ECO's configuration on the patched copy, beside release
1.0's function checks, and fails when they fail. It leaves to ``make signoff`` the resynthesis, the change on the
layout and everything that judges them: coverage, gate simulation, equivalence, structure, crossings, the frozen
comparison with release 1.0, timing, the layout and drop checks, DRC, LVS and the ECO's own checks.
