Lugworm-CE release history
==========================

Lugworm-CE has had nine releases, 1.0 to 1.8. Each release below is given with what it changed, the runs that
measured it and what it left open. Its release note (Lugworm-CE release 1.0 to Lugworm-CE release 1.8) holds the full
table of figures, and its runs are in the runs folder's table of runs. Commits are cited by hash, since a new
checkout may not carry the tags.

Rebuilding a release
--------------------

Every release builds from its own commit with the installed tools. For example, release 1.4 is rebuilt with::

    git checkout 1a0b099
    make signoff

The layout depends on the thread count of synthesis and placement, so a release is rebuilt byte for byte only at
the count it was built with.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
     - What it rebuilds
   * - 1.0
     - ``d2c1ab3``
     - ``make signoff``
     - release 1.0 at its default of 8 threads, as run G did
   * - 1.1
     - ``1bcd251`` or ``256a45a``
     - ``make signoff``
     - release 1.0, and then release 1.1's ECO on it, as runs I and H did
   * - 1.2
     - ``4a16914`` (tag ``v1.2``)
     - ``make signoff``
     - release 1.2 from its RTL, on the kit's typical SRAM view
   * - 1.3
     - ``1fa3e7e`` (tag ``v1.3`` where it is kept)
     - ``make signoff NUM_CORES=14``
     - release 1.3 on its wired SPICE views, at the thread count of its run M2; run W5 rebuilt its layout so, byte for
       byte
   * - 1.4
     - ``1a0b099`` (tag ``v1.4`` where it is kept)
     - ``make signoff``
     - release 1.4, at the pinned 14 threads
   * - 1.5
     - ``c8ca00c`` (tag ``v1.5``)
     - ``make signoff``
     - release 1.5 from the RTL, at the pinned thread count whatever ``NUM_CORES`` says
   * - 1.6
     - ``c5cbe5d`` or later (tag ``v1.6``)
     - ``make signoff``
     - release 1.6 on the drawn SRAM views, at the pinned 14 threads; ``make char-extract`` and ``make
       char-read-drawn`` measure the views' table again, in about four hours on 14 cores
   * - 1.7
     - ``98c7cd7`` or later
     - ``make signoff``
     - release 1.7 from its RTL on release 1.6's SRAM views, at the pinned 14 threads
   * - 1.8
     - ``c31833f`` or later
     - ``make signoff``
     - release 1.7's layout file for file, as run R9 did, judged with release 1.8's testbench

Three folders hold committed views. ``views/`` holds release 1.7's text views, written from run R5's build, which
run R6 rebuilt file for file. Release 1.4's (commit ``a58d4c5``), which release 1.5 kept, are in ``views/`` at
``c8ca00c``, and release 1.6's at ``e8ccfdc``. ``views_1_2/`` holds copies of release 1.2's views as ``views/`` held them at ``4a16914``, and
from release 1.3 on ``make signoff`` compares the built abstract's outline and pins with its ``lugworm.lef``.
``views_1_1/`` holds release 1.1's views, built from the ECO's layout at ``db63e1c``, whose abstract is release 1.0's
byte for byte. Release 1.0's views are in ``views/`` at ``d2c1ab3`` and release 1.3's at ``1fa3e7e``.

Release 1.0
-----------

Release 1.0 is the hard block ``lugworm`` on sky130hd at 80 MHz, on the memory release that withdrew the 512x32
macro. Its data buffer is eight 256x32 banks, and two more 256x32 macros hold the channel estimates and the running
correction. Run G, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` from a clean checkout of ``d2c1ab3``, ended in
SIGNOFF PASS with the project's own checks passing, and ``signoff run --release`` on the same build passed with
nothing open. Setup at ss was +0.990 ns, hold at ff +0.095 ns, the latency 21 cycles and a held symbol 105 cycles.
Paths through the SRAMs rested on the kit's typical-only view, derated by 10%, so those figures, the power
(125.1 mW) and the drop were estimates.

It left open five mutants of the testbench's draws, the table index checks outside sign-off's bench runs, and the
SRAM timing read past the kit's tables. No metal density fill is drawn, since the kit's deck as run does not judge
density. With M = 4, a large residual offset gives 256-QAM decision errors in a packet's first block
(specification, Phase tracker). These last two stand in every later release.

Release 1.1
-----------

Release 1.1 limits the oscillator correction word to the 12-bit signed range, where release 1.0 saturated it at 16
bits. It was made as a metal-only ECO on release 1.0's routed and filled database with 16 of the 576 spare cells and
26 rerouted nets, so release 1.0's RTL and scripts stood unchanged. At ``1bcd251`` the RTL, model and test changes
are one patch, ``eco/osc_limit.patch``, which make applies to a copy of the checkout, and ``signoff/lugworm_eco.toml``
signs the ECO off with the same limits and a frozen comparison with release 1.0.

Run E1 made the ECO on a copy of run G's build at ``db63e1c``. Run H, ``make signoff`` from a clean checkout of
``256a45a``, and run I, from a clean checkout of ``1bcd251`` followed by the ECO's ``--release``, gave SIGNOFF PASS
for both configurations with DRC and LVS clean, and run I passed the release bars with nothing open. Every figure of
release 1.0 held. ``runs/layout_eco.png`` is release 1.1's layout.

Release 1.2
-----------

Release 1.2 cuts power at the same 80 MHz, on release 1.1's outline and pins, with release 1.1's function and locked
testbench. Release 1.1's word limit became part of the RTL, and the block was implemented anew. Each SRAM port's clock
is gated on its select, synthesis gates every set of register bits that load on one enable, the wide estimator and
tracker pipelines load on enables, and the register tree is built from buffers and inverters. The changes were
reviewed before the layout was built (design review, findings R13 to R27).

Run K, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``d284dd7`` on a copy of build J10, and run
L, ``signoff run --release`` at ``31db459``, passed. Sign-off's power on the bench's workload fell from 125.14 mW to
77.86 mW, and the macros' share from 80.83 mW to 52.83 mW. Setup at ss was +1.354 ns and hold at ff +0.102 ns. The
outline, the pins, the function at the ports and the locked testbench of release 1.2 are kept by every later release.

Release 1.3
-----------

Release 1.3 times every path through the ten macros on figures measured in SPICE of the kit's netlist of the macro
with each bitcell's wire added (the wired netlist), in place of the kit's one typical view. A Liberty view per corner
is written at build time from the committed table. The measured access was six to fourteen times the kit's, so the
data banks' read data are registered beside each bank, and each macro's capture registers clock as late after its
pin as the read data's valid time allows. The read capture was reviewed before its RTL (design review, R28 to R42).
``make char-read`` still runs the read benches on the wired netlist.

Run M2, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean checkout of ``ea7f897``, met setup at ss
with +0.304 ns and hold at ff with +0.095 ns. Run N, ``signoff run --release`` at ``26124d5``, passed 31 checks and
failed only on the four pending slew items, where the macros' own read data edge is over the constraints' 0.75 ns at
any load, though each read data pin drives one sink within 7 um. The ss rows were wired tt scaled by 1.69, and
sign-off's models check of the corner views was not run, since each of its arcs would simulate the whole macro bit by
bit (about 13 minutes a transient at tt on this machine). ``runs/layout_1_3.png`` is release 1.3's layout.

Release 1.4
-----------

Release 1.4 times the macros on a netlist extracted from the kit's layout. The periphery and its routing are flat
with resistance and capacitance, and the array is the kit's cells on RC ladders measured on strips of the array,
with all 144,528 transistors matched to the kit's netlist (run record SRAM read on the extracted netlist).
``make char-extract`` extracts it in about seven minutes, ``make char-read-extracted`` runs the read benches on it
(hours) and ``make sram-timing`` collects the committed table from the committed results. On it the sense enable
fires 8.84 ns after the falling edge at ss, and the macro needs 8.41 ns of low phase and 3.05 ns of high phase
there, so 80 MHz at ss became a listed miss (decision (c), run record SRAM read at ss: the course of release 1.4,
and the design review's R43 to R46). The integration notes state it as a finding on the memory release's macro.

Release 1.4 also brought the following.

- A pattern bench on both ports (``make char-patterns``, hours) with every column and data change and reads after
  writes, at 80 MHz and at long periods. At ss port 1 loses reads that turn all 32 bits from 1 to 0 while port 0
  selects the same row, because the NMOS column multiplexer precharges the sense amplifier's inputs only to about
  1.0 V while its latch holds the last value. At ff every pattern reads right at 12.5 and 20 ns. Reads after one and
  three unselected cycles (twenty in one ss run), with the port's clock held low as its gate holds it, read right at
  ff and ss and were no later than back-to-back reads at tt. At tt the read data settle 5.4 to 5.7 ns after the
  falling edge, and the bench's stricter criterion finds 509 bits late at tt at 80 MHz, every value right (run
  record SRAM read patterns and the ss misread).
- The layout closed on the extracted views at tt and ff, and at ss on every path that does not start at a macro.
  The routing ECO carries the listed ss miss on its own, stops on any other, and holds register clock pins to 150 ps
  at tt.
- The SRAM clock step, its valid-time check and hold repair on the SRAM paths run one corner a session, and an own
  check sets the step's lags beside the routed layout's (run record SRAM clock step one corner a session).
- An own check of the high and low phase at every macro clock pin against the measured minimums plus 10%, in both
  modes at every corner (``make check-sram-pulse``), which reports the ss phases as the listed miss.
- Synthesis and the layout run at a pinned 14 threads, so ``make signoff`` at its default rebuilds the committed
  views exactly (run record Layout thread count).
- Own tests kill the mutants that survived release 1.3, 14 and 21 of the default draw and 90 of the control draw
  (``make mutant-tests``; run record Own tests of mutants 14, 21 and 90). Survivor 14 is ``status_event`` never
  reset, 21 is ``u_interpolator.fetch_kind[1]`` stuck at 0 in the logic of ``request_next``, and 90 is the refiner's
  ``valid_model`` never reset. The tests of 14 and 90 show them only with ``test_mode`` at 1 and a reset without a
  clock edge, the test of 90 reads the correction store's write enable inside the block, and the test of 21 drives
  the unused record kind 3 at the interpolator's inputs, which the ports cannot produce. Sign-off counts only the
  locked bench, so in runs O and R1 two of thirty mutants survive there, within the bar of 85%.
- An own test holds every net that a cell drives to 0.75 ns in both modes at every corner (``make slew-test``). The
  read data nets cannot get a limit of their own, since the timer takes a slew limit only on the design, the ports
  and the clocks, and the nets that no clock reaches (case-analysis constants, tie cells, unclocked inputs) would take
  a raised design limit (run record Slew limit of the SRAM read data nets).

Run O, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``a58d4c5``, ended SIGNOFF OPEN on the
pending items only. Synthesis and the layout took about 4 minutes and the sign-off with the own checks about 55.
Run Q, ``signoff run --release`` at ``3c25678``, failed only on the eight pending items.

Release 1.5
-----------

Release 1.5 makes the ss miss final after three courses: the unshaped clock, a shaper that ends the high phase early
and one that delays the rising edge. The third has a window on the macro's single-phase minimums, 0.19 ns wide per pin
at 5% and closed at 6.66%, in sign-off's model of a declared clock on a trial of the routed layout (run T1, ``make
shaper-window``). Once both phases are short in every cycle, no split of 12.5 ns reads right at ss, and the nearest
right split takes 12.6 ns (3.2 ns high, 9.4 ns low). The joint search ran at ss only. With the block's 50% duty clock
a chip needs a period of at least 18.54 ns at ss for 5% of margin on the macro's figures and 19.38 ns for 10% (run
record SRAM read at ss: the third course of release 1.5, and the design review's R47 to R51).

Release 1.5 also shows that no macro has port 1 read a row that port 0 selects in the same cycle. Each SRAM wrapper
asserts it in every RTL simulation, naming the macro. It never fired in the testbench, the cases or the project's
benches, it fired on a planted E address, and its own test (``make sram-row``) is seen to fail on three wrong
assertions. Synthesis gives the same netlist byte for byte (run record One row on both ports of the SRAM macros).

Cases at ss put in or bounded each thing that the extracted netlist leaves out (run record SRAM margin at ss: what
the extracted netlist leaves out). The supplies' resistance with each transistor's single source contact as drawn
made the macro need 1.73 ns more low phase and 2.04 ns more high phase, and the bit line pair's coupling 0.28 ns
more high phase. The word lines' poly and contacts, the columns and the cells against their schematic moved nothing
or erred on the safe side. The margin comes to 25.7% on the low phase and 81.0% on the high. With the supply case
the macro also misreads at tt at 80 MHz with the 50% clock and at the worst pin's phases, and reads right at a 15 ns
period (same record, section The supply case at tt and ff). The case is a bound, since the rails and the contacts
were not run apart, and it is in no view. If the layout's contacts are what the kit means, the macro as drawn does
not meet 80 MHz at tt either, which would be a finding on the memory release beyond the ss miss.

The layout, views, outline, pins and function of release 1.5 are release 1.4's, file for file. Run R1, ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``0214025`` at the default thread count, took 56 minutes and
ended SIGNOFF OPEN, open only on the pending slack and slew items. It gave release 1.4's figures (runs O and Q) to
the digit, since its netlist, DEF, GDS and parasitics equal run O's byte for byte. Run R2, ``signoff run --release``
at ``b387bdf``, failed only on the eight pending items, with 30 passed, ``rebuilt`` and ``record`` among them. In
runs O and R1 sign-off's RTL check proved 8,760 of 9,984 registers' next states and rested the rest on 64 random
runs of 20,000 cycles, as in every release.

Release 1.6
-----------

Release 1.6 takes the SRAM views from the macro as its layout draws it: the extracted netlist with the macro's supply
nets and every transistor's source contact, which release 1.4's netlist had tied to ideal supplies (design review
R52, run record SRAM read on the drawn netlist). On it no corner reads within 6.25 ns: the read ends up to 12.56 ns
after the falling edge at ss, 8.65 ns at tt and 6.75 ns at ff, and the macro needs a 50% clock of 21.12, 13.88 and
10.54 ns, each read right once at that period. The supply nets' resistance, not the single source contacts, makes the
macro misread at tt at 80 MHz (run record The drawn contacts and the supply split at tt). Synthesis reads the views,
so the layout is new from synthesis on. Run R3, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``dc85148``, ended SIGNOFF OPEN on the eleven pending items: read setup at ss, tt and ff (-3.68, -2.15 and -0.47 ns),
the pulse width at ss and tt (-4.15 and -0.57 ns) and the read data slew at every corner in both modes. Every other
path meets setup and hold at every corner. Trial T3 showed that the capture registers cannot be clocked later to
serve the reads, since their own paths then miss by as much (run record Release 1.6). Run R4, ``signoff run
--release`` at ``c5cbe5d`` on run R3's build, failed only on the eleven pending items, with 30 passed, ``lock``,
``rebuilt`` and ``record`` among them.

Release 1.7
-----------

Release 1.7 keeps a packet on one configuration across ``presetn``. The register file's reset had held the core's
configuration fetch until ``presetn`` ended, so a packet that started during the reset ran with the previous packet's
configuration, and the late answer could change it in the middle of a packet. While the register file is in reset
the core now answers its own fetch with the defaults, and it takes an answer only during the packet's training
symbol (commit ``39b7d7e``, own test ``make config-fetch``). The specification and interface closed gaps around the
fetch, the status latency, ``in_ready`` and the M = 4 offset limit, and state the data symbols' pilot rule as
unchecked against 802.11bd. The layout is new from synthesis on. Run R5, ``make signoff`` at ``39b7d7e``, found the
scan trace blind to ``bufinv`` and the mutants check's baseline failing on the locked testbench's reset run, which
judges outputs before a randomly started reset has acted; the trace was mended and the mutants check is pending.
Run R6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``98c7cd7``, ended SIGNOFF OPEN with 28
passed, open only on the twelve pending items, and rebuilt the committed views file for file. Run R7, ``signoff run
--release`` at ``3408688`` on run R6's build, failed only on the twelve pending items, with 29 passed, ``lock``,
``rebuilt`` and ``record`` among them (run record Release 1.7).

Release 1.8
-----------

Release 1.8 keeps release 1.7's design and layout. The testbench now judges the first reset of each run from the
first ``clk`` edge with ``rst_n`` low and turns the design's assertions on when that reset ends, so the reset run
passes from any random start. Sign-off's mutants check then caught 29 of 30 and 19 of 20 (run R8), and its pending
row was removed. The interface states that a packet whose first tone is accepted less than 85 ns after ``presetn``
ends may or may not take a write that completes after ``presetn`` ends, since the core sees the register file's
reset until up to 90 ns after it ends (run record CONFIG window just after presetn). Run R9, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``c31833f``, rebuilt release 1.7's layout file for file and ended
SIGNOFF OPEN with 29 passed, open only on the eleven pending items. Run R10, ``signoff run --release`` at
``7c5112d`` on run R9's build, failed only on the eleven pending items, with 30 passed, ``lock``, ``rebuilt``,
``mutants`` and ``record`` among them (run record Release 1.8).
