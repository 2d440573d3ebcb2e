Lugworm-CE design review
========================

The plan was read against the statement of work by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each finding below has a failing case, and the plan was changed for every one of them. No requirement was eased.
The last column names the test or run that must show the fault gone. Where it names a run that has not been made
yet, the README lists it as open.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lower macro row sat on the core's south edge, yet each macro has 42 pins on its south face under a met1 to
       met4 obstruction. Writing slot 10, tone 0, antenna 0 (bank D2, row 8) needs D2's ``din0``, which no wire could
       reach.
     - serious
     - A routing channel on every face of every macro: 80 um below the lower row and between the rows, 60 um between
       macros and to the west and east core edges.
     - Floorplan check in CI (channels, orientation). Global route without overflow in the first full pass.
   * - R2
     - With two lanes each cycle needs two reads of ``H_prev``, ``H_next`` and ``c`` and two writes of ``c``, but E
       and C move one word per port per cycle. A held symbol still takes 104 cycles.
     - moderate
     - One lane, with the reason in the specification. The first synthesis count is recorded against 37,000.
     - Cell count record in the runs folder.
   * - R3
     - The latency table started the de-rotation one edge late and stopped at the output register, so the first tone
       was accepted at edge 22, with no margin.
     - moderate
     - Recounted register by register to the accepting edge, with the training sign folded into the de-rotation.
       The first tone is accepted at edge 21.
     - Bench latency runs at M = 4, 8 and 16 in both widths (``FIGURE latency_cycles``).
   * - R4
     - Port budgets by prefix gave ``in_ready`` an input delay and ``out_ready`` an output delay, which left one
       endpoint unconstrained.
     - moderate
     - ``in_ready`` has the FFT stream's 5.6 ns as an output and comes from a register. ``out_ready`` has 6.2 ns as
       an input and loads one register.
     - Early sign-off run in CI (sdc, constrained) and the CI flow's unconstrained-endpoint check.
   * - R5
     - An eight-entry hand-off queue overflowed when the demapper stalled for 30 cycles during a midamble, since
       about seven tones are in flight behind it. Lost estimates deadlocked the block.
     - serious
     - A 16-entry queue, with ``in_ready`` low once it holds 16 entries less the tones in flight.
     - Bench stall run, with ``out_ready`` low for 30 and more cycles at several points of a midamble.
   * - R6
     - After ``rst_n`` alone in mid-packet the FFT still sent the rest of the packet. Data without a training symbol
       either filled all 18 slots or was flushed with stale estimates.
     - serious
     - After a core reset every tone is discarded, with ``STATUS.RESYNC``, until a packet starts.
     - Bench reset run, ``rst_n`` alone in the middle of a packet.
   * - R7
     - E's read port had two users during a midamble, the estimator and the interpolator, which want different
       addresses in the same cycle when the demapper stalls.
     - serious
     - The estimator reads ``H_prev`` once per tone and passes it through the hand-off queue beside ``H_next``.
       During a midamble E's ports belong to the estimator alone.
     - Assertion of one user per macro port per cycle, exercised by the stall run.
   * - R8
     - A block tag kept in C's words cannot clear the running correction, since C is random at power-up and after
       scan and keeps its contents through ``rst_n``.
     - serious
     - A 104-bit written-this-block vector in flops, cleared by reset and at every block start.
     - Assertion that ``c`` reads as zero at each block start, and gate-level runs from random start states.
   * - R9
     - A flush let a training symbol in while the last block still drained with the demapper stalled, and the new
       estimate overwrote the half of E still being read.
     - moderate
     - ``in_ready`` stays low at the first tone of a midamble or training symbol until the previous block has
       drained.
     - Bench sequence and stall runs, with the packet ending right after a midamble and the demapper stalled.
   * - R10
     - The phase update could hold ``in_ready`` low for up to 40 cycles in front of a midamble with symbols back to
       back, which put the latency near 62 cycles.
     - serious
     - The tracker predicts two symbols ahead, so the phasor is ready a whole symbol early and ``in_ready`` never
       falls at a symbol boundary.
     - Bench latency runs with symbols back to back, and an assertion on ``in_ready`` at symbol boundaries.
   * - R11
     - Held data were de-rotated with the previous symbol's phase only, so a residual offset put the next midamble in
       another phase frame. At 10 MHz, M = 16 and 1.5 kHz the first held symbol was 4.1 degrees off.
     - moderate
     - The two-ahead prediction of R10 de-rotates data and midambles into one frame.
     - Model test at 1.5 kHz, 10 MHz, M = 16, and the bench's comparison of the RTL with the model.
   * - R12
     - The APB has 79 pins, not 80, so the west edge holds 99.
     - minor
     - Counts corrected.
     - Pin-side check in CI.

Findings on the revised plan
----------------------------

These cases were worked through the plan as corrected above.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A symbol's own pilot phase was never applied to it. At 10 MHz, 256-QAM and a 2 kHz residual offset the phase
       moves 0.10 rad a symbol, and the first data symbols of a packet, de-rotated from pilots that do not exist,
       were stored 0.10 rad off. The corner point (15, 15) came out at 13.4 against a boundary at 14.
     - serious
     - Each data symbol's residual pilot phase is kept with its slot and removed as the symbol leaves the buffer.
     - Case ``cfo_10mhz`` in the bench, and the model test for it.
   * - S2
     - The oscillator word changed the frequency under a tracker that still predicted the old increment, so the
       symbols after the change were over-rotated, and the next estimate mixed both frequencies.
     - moderate
     - ``osc_word`` is a change, applied by the front end from the third symbol after its midamble. The tracker
       moves it from its increment to its phase at the first data symbol after the midamble, and the next
       estimate adds back the two steps that still had the old offset.
     - Case ``osc_step`` in the bench, and the model test for it.
   * - S3
     - The ``[3 1]/4`` filter at the band edges and beside the DC gap gave tones -28, -1, 1 and 28 a phase error on
       any delayed channel. A single path 200 ns into the window put 0.097 rad on tone -28, which the pilots cannot
       see.
     - moderate
     - The four outer tones take the unsmoothed least-squares estimate.
     - Case ``delay_200ns`` in the bench, and the model test for it.
   * - S4
     - At M = 16 a packet ending four data symbols after a midamble let the refiner's last writes of the draining
       block land after the new block had cleared its marks, so the new block took the old correction as valid.
     - serious
     - The refiner writes nothing for the last symbol of a block.
     - Case ``sequence`` in the bench, the assertion that ``c`` reads as zero at block start, and the model test.
   * - S5
     - After ``rst_n`` alone during a training symbol, its remaining tones could be taken for a new training symbol,
       leaving the lower tones' estimates stale.
     - moderate
     - A packet starts only at a training symbol's tone -28, antenna 0. The rest of a symbol already under way is
       discarded.
     - Case ``reset_mid_training`` in the bench, and the model test for it.

Looked for and not found: buffer overflow at M = 16 in either width, a write and a read of one data-bank address in
the same cycle, a read of C racing the refiner within a block, and area against the outline.
