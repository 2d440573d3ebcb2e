Lugworm-CE release 1.2
======================

Release 1.2 recovers power at the same 80 MHz, on release 1.1's outline and pins, with release 1.1's function and
locked testbench. Release 1.1's oscillator word limit, which release 1.1 made as a metal-only ECO, is now part of the
RTL, and the block is implemented anew from the RTL. Sign-off's power on the bench's workload falls from 125.14 mW to
77.86 mW, of which the macros take 52.83 mW against 80.83 mW, and every other target of the specification is met
with at least release 1.1's margin, but for the SRAM input slew and the clock pin slew (below).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - A gate in front of each SRAM port's clock, enabled by the port's select, beside the pin, with an enable
       buffer of its own
     - ``lugworm_sram``, the SRAM clock step (``flow/cts_pre.tcl``, ``flow/sram_clock.tcl``)
     - an unselected port gets no clock edge; the macros' share falls by about 28 mW
   * - Gates inferred by synthesis for every set of four register bits or more that load on one enable, 317 in all,
       with their test enables moved to ``scan_en`` after the floorplan
     - synthesis, ``flow/scan_swap.tcl``
     - 4,399 registers behind these gates, by synthesis's register record, beside the 4,857 behind the 26 gates
       of the RTL
   * - Load enables on the wide pipeline registers of the midamble estimator and phase tracker, from their stages'
       valid bits; ``word`` loads on ``scaled_valid`` or ``word_done``
     - ``lugworm_midamble_estimator``, ``lugworm_phase_tracker``
     - 734 more register bits that synthesis can gate
   * - The register tree built from buffers and inverters
     - the flow's tree cell list
     - insertion delay 2.51 to 2.66 ns by the tree builder's report, against 3.32 to 3.42 ns
   * - Flow changes that the gated design needed
     - the SRAM capture registers' delay cells and groups, chains starting off them, spare flops on ungated leaves,
       the timing ECO in rounds, repair margins
     - run record Release 1.2, builds J1 to J10

The clocking changes were reviewed against the statement of work before the layout was built (design review,
findings R13 to R27), and the enables' duty was measured before the changes were made (power plan).

Figures
-------

Release 1.2's figures come from run K, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``d284dd7`` on a copy of the build that made the layout, and run L, ``signoff run signoff/lugworm.toml --release``
on the same layout at ``31db459`` (run record Release 1.2). Release 1.1's come from runs H and I. Paths through the
SRAMs rest on their typical-only view, so those figures, the power and the drop are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.1
     - Release 1.2
   * - Power, bench's workload, tt_025C_1v80
     - at most 85 mW
     - 125.14 mW
     - 77.86 mW
   * - Macro power (the 50 mW allowance and the macros' own)
     - at most 56 mW
     - 80.83 mW
     - 52.83 mW
   * - Clock network power
     - none
     - 13.06 mW (power baseline)
     - 8.16 mW
   * - Setup at ss_100C_1v60 (``func``, ``shift``)
     - no negative slack
     - +0.990 ns, +14.92 ns
     - +1.354 ns, +15.18 ns
   * - Hold at ff_n40C_1v95
     - no negative slack
     - +0.095 ns
     - +0.102 ns
   * - Shift port skew at ss_100C_1v60
     - at most 1.2 ns
     - 1.149 ns
     - 0.182 ns
   * - Clock pin slew at tt_025C_1v80
     - at most 150 ps
     - 111.7 ps
     - 116.9 ps
   * - SRAM input slew, ss and ff
     - at most 0.1 ns
     - 0.080 ns, 0.035 ns
     - 0.097 ns, 0.044 ns
   * - Static drop, along the straps and at the strap ends
     - within 3%
     - 0.04%; 0.39% and 0.40%
     - 0.03%; 0.26% and 0.26%
   * - Latency, cycles per held symbol
     - at most 22, at most 112
     - 21, 105
     - 21, 105
   * - Die, outline and pins
     - unchanged
     - 2,900.30 x 1,942.08 um, 199 pins
     - the same, by comparison of the abstracts
   * - Testbench: lines and branches, mutants
     - 90%, 85% and 70%
     - 100%, 29 of 30 and 19 of 20
     - 100%, 29 of 30 and 19 of 20
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - Cells synthesized; spare cells; decap
     - none
     - 47,134; 576; 9.37 nF
     - 43,006; 528; 9.44 nF

The worst setup path at ss runs from the interpolator's ``stage0_y_i[1]`` into its multiplier's
``stage1_ic_high[19]``, and the worst hold path at ff from ``pwdata[5]`` into ``u_apb_regs.modulation[1]``, a
register behind an inferred gate of the APB clock.

The clock pin slew, 116.9 ps against 111.7 ps, is worst at a spare flop, which now hangs only on a leaf with no
gate above it (design review, R23), so that such leaves take more spares. The SRAM input slew has less margin than
in release 1.1. The flow's repair holds the pins to the 0.1 ns limit
itself, and the timing ECO, which aims 10% inside the limits, runs only where it finds a miss; it found none on this
layout.

Views
-----

``views/`` holds release 1.2's abstract LEF, a timing view per mode and corner, each mode's constraints and
``release.txt``, the sizes and checksums of its GDS, routed database, netlist and SPEFs. The abstract's outline and
pin shapes equal release 1.1's (``views_1_1/``); its antenna figures and obstructions differ. A top reads again every
view (integration notes, Release 1.2).

What is known to be missing or unchecked
----------------------------------------

- Release 1.0's and release 1.1's open points stand where this release does not change them (their release notes).
- The project's own power runs pass with the stream idle (run Q2: 57.88 mW, against the target of 65 mW and release
  1.1's 108.48 mW), but on release 1.2's netlist they stall at the first held symbol on the bench's workload and back
  to back, with the kit's models and with models of their own for every flop and clock gate, while sign-off's
  gate-level simulation passes all 24 bench runs. The back-to-back figure and the table's split by share are not
  made, and the cause is open (run record Trace of the kit's scan flop models in the power runs).
- The macros' power rests on the kit's view, which charges every clock edge and says nothing of an unselected
  macro, so the saving from the port gates is the view's.
- The reviewer's finding R24, that the SRAM ports are clocked in ``shift``, was not taken: every gate opens in
  shift, as the release requires, and the macros were clocked in shift in release 1.1 too.
- Data gating of the datapath registers (power plan, E) was not made: it would save at most 1.8 mW on the bench's
  workload, the targets are met without it, and it adds a gate level on the operands. There is no leakage to recover
  (power plan, F).
