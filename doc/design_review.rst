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
     - The tracker predicts two symbols ahead, so the phasor is ready a whole symbol early and the tracker never
       holds ``in_ready`` low at a symbol boundary.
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

Findings on the clocking changes of release 1.2
-----------------------------------------------

The specification's Clocks and modes section was changed for the power release, with SRAM port gates, register
gates, load enables on the wide pipelines and a register tree of buffers and inverters. R13 to R17 were found while
the power plan was measured. R18 to R27 come from a review of the changed specification against the statement of
work alone, by a reviewer who had not worked on the design, reading figures from the kit's Liberty and LEF files and
the SRAM's model. Where a finding is not taken, the fix column says why.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A gate cannot simply replace a buffer in the SRAM clock branches. The upper row's ``clk0`` hangs on the
       middle ``clkbuf_16``, which also drives the bottom and lower-read buffers. Where a swap is possible,
       ``sdlclkp_4`` at about 0.1 pF is 0.28 ns slower at ss and 0.094 ns at ff, while the pins lead their capture
       registers by only 0.271 ns at ss and 0.065 ns at ff on release 1.1's layout (0.022 ns at ff at the tree
       stage). Hold at the macro inputs is +0.095 ns and the shift port skew 1.149 of 1.2 ns, and the SRAM clock step
       stops at its one-root-net check with 20 gated nets.
     - serious
     - Each gate stands beside the pin it drives and the branch buffers drive the gates. The SRAM clock step hangs
       the branch where the pins, through their gates, arrive no later than the capture registers at both corners,
       and its root check takes the gated nets.
     - The SRAM clock step on a placement with the gates, the pins' arrivals at ss and ff, then sign-off's
       read-path setup, hold at ff and shift port skew.
   * - R14
     - ``word`` settles its lower bits from its upper bits registered one edge earlier. Gated on its valid bit alone,
       an estimate of +100 after a word saturated at -32,768 leaves as 0.
     - serious
     - ``word`` loads on ``scaled_valid`` or ``word_done``.
     - The locked ``osc_limit`` run and the word settling check of the bench runs.
   * - R15
     - The ``clk1`` gates' enables cannot be the ``csb1`` nets. A gate in the west channel stands 465 to 495 um from
       the pin, about 100 fF against the 26.8 fF that meets the 0.1 ns SRAM input slew.
     - minor
     - Each gate's enable has a driver of its own beside the gate.
     - The SRAM input slew check on the gated layout.
   * - R16
     - Part of the leaf-driver power counted in B and C of the power plan stays with leaves that also drive other
       loads, about 0.8 mW of B's 15 mW.
     - minor
     - Leaf drivers that also drive other loads are split out of the estimate.
     - The power plan's measurements of release 1.2.
   * - R17
     - Sign-off replaces a mutant that a proof shows changes no output, so a widened enable is not by itself a
       survivor. The risk is a new survivor that the locked testbench cannot answer.
     - minor
     - A survivor gets a test of the project's own outside the locked bench that fails on the mutant, shown failing
       once. If sign-off's mutant bar still fails, the item is listed as pending with its reason.
     - Sign-off's mutant check and the project's own tests of the changed logic.
   * - R18
     - A core reset at its minimum length during a configuration fetch could leave the register file's acknowledge
       high while the core, out of reset, raises its request again, so that the core takes the old acknowledge and
       captures CONFIG while the register file no longer holds it stable. The status transfer has the same form.
     - serious
     - Not a fault of this RTL. The acknowledge reaches the core as an active-low free flag, which ``rst_n``
       clears to busy, so after a reset the core sends no request until the register file shows free, and the
       core loads a held copy of CONFIG that changes only when a new request starts.
     - The reset handshake bench of the project's own: ``rst_n`` at its minimum length at four points of each of
       the first 16 cycles of a configuration fetch and of a status transfer, with CONFIG written right after, 384
       trials passing; it fails on an active-high acknowledge and on a status merged at every edge (run record
       Tests of the review findings).
   * - R19
     - Register gates made by synthesis replace each enable's multiplexer with a gate on the clock, so an
       equivalence check that pairs flops and compares next-state functions must model the gates, or it either
       fails or skips those flops.
     - moderate
     - Sign-off's equivalence check and the project's placed-netlist proof take the gates with ``scan_en`` at 0.
       A netlist with one gate's enable tied high must be found unequal.
     - Sign-off's equivalence check, which proved every register's clock and next state against the synthesized
       netlist in run K. The run on a netlist with one gate held open was not made.
   * - R20
     - Register gates are made by synthesis before scan, and nothing named connects their test enable. A gate whose
       SCE stays low lets its flops miss shift edges while their enable is computed from shifting state.
     - moderate
     - The scan step connects the SCE of every ``sdlclkp`` to ``scan_en``, and the placed check fails on any gate
       whose SCE is on another net.
     - The placed check in CI, seen to fail once, and the scan shift simulation through all eight chains.
   * - R21
     - With the port clocks gated, an unselected port keeps its read data, where the kit's model turned it to X
       after every unselected edge. A unit that captured read data a cycle late would read the right word and pass.
       Port 0 keeps X, not data, after a write.
     - moderate
     - A run of the bench of the project's own with a model of ``lugworm_sram`` that drives X on a port's read data
       in every cycle that does not follow a selected read. The specification's sentence on held data is corrected.
     - The stale SRAM read check of the project's own, which passes all twelve bench runs on the gated wrapper
       and fails all twelve on a copy that captures a bank's read data a cycle late, of which the plain bench
       fails only two, on latency (run record Tests of the review findings).
   * - R22
     - A mutant that loads ``word`` on ``scaled_valid`` alone would survive unless a case saturates the word and
       follows it with a small one.
     - moderate
     - None needed. A mutant loading ``word`` on ``scaled_valid`` alone fails 4 of the 12 bench runs and one
       loading on ``word_done`` alone 8, since one of the locked packets holds a word at 2,047 followed by one
       that must be 0.
     - The locked ``osc_limit`` run and the word settling check (run record Tests of the review findings).
   * - R23
     - Spare flops join the nearest clock leaf. Behind a register gate, a spare flop used by a later metal fix would
       miss every load while the gate is shut.
     - moderate
     - Spare flops join only leaves with no clock gate between them and ``clk``.
     - The placed check, which fails on a spare flop behind a gate.
   * - R24
     - In ``shift`` the 20 SRAM port gates are open, so the macros are clocked while their selects and write enables
       follow shifting state, and may write random words.
     - minor
     - Not taken. Every gate opens in ``shift`` as the power release requires, and release 1.1 clocked the macros
       in ``shift`` the same way. The macros are on no chain, and their contents after a scan test are not used,
       since the block is reset before function.
     - None.
   * - R25
     - The step balances the pins' rising edges, but the read path starts at the falling edge, and the gate's fall
       delay exceeds its rise by up to 0.045 ns at ss and 0.129 ns at ff.
     - minor
     - The read path's slack at ss with OCV from every ``dout`` pin decides, as sign-off times it. The step's
       arrival table gives the rising edges only.
     - Sign-off's setup at ss, which passed in run K.
   * - R26
     - The SRAM clock pins, now driven by the gates, have no slew limit, though the macro's tables end at 0.04 ns
       there too. ``sdlclkp_1`` beside the pin gives 0.150 ns at ss, ``sdlclkp_2`` 0.103 ns and ``sdlclkp_4``
       0.086 ns. The reason given for the gates' own enable drivers counted the distance from a gate in the channel,
       not from one beside the pin.
     - minor
     - ``sdlclkp_2`` is kept beside each pin, since ``sdlclkp_4`` was at most 5 ps faster there, and the project's
       SRAM slew check reports the clock pins. The reason in the specification is corrected.
     - The SRAM slew check on run K's layout: the clock pins read at most 0.155 ns at ss (release 1.1: 0.308 ns).
   * - R27
     - With inverters in the register tree, a tree net after an odd number of inversions could meet the arrival
       rule, and a gate fed from it would clock the macro on the falling edge of ``clk``.
     - minor
     - The SRAM clock step takes only tree nets whose arrival is a rising edge of ``clk``, as it does since the tree
       first held inverters.
     - Sign-off's clock checks, which report each SRAM clock pin's edge.

Looked for and not found in this review: a change in latency, IR drop beyond the limit, hold at the macro inputs
and at the gates' enables, the SRAM input slew table, pulse width, asynchronous resets against gated clocks,
``presetn`` alone during a transfer, and area.

Findings on the SRAM timing basis of release 1.3
------------------------------------------------

Releases 1.0 to 1.2 timed every path through the ten macros on the kit's one Liberty view of the macro, which is
typical (1.8 V, 25 C), comes from the memory compiler's model and is read at every corner with a 10% derate. These
findings come from reading that view and the kit's SPICE netlist of the macro against the specification's SRAM
sections and release 1.2's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - Read data are lost after the next selected rising edge of the same port. In the macro's netlist ``clk1``
       reaches the sense enable through eleven stages, and the sense amplifier is then joined to precharging bit
       lines and pulls ``dout`` low. E and C are read on consecutive cycles, and E's ``clk1`` pin leads its capture
       registers by 0.216 ns at ff and 0.717 ns at ss. The view has only a ``falling_edge`` arc, so sign-off checks
       that capture's hold against the launching falling edge, about 6 ns away, and passes it whatever the macro
       does. More delay on the capture registers' clock, the first remedy for the read path, makes it worse.
     - serious
     - Measure how long ``dout0`` and ``dout1`` stay valid after a selected rising edge at ss and ff, at the fastest
       bit with the layout's clock slew and load. Carry it as a ``rising_edge`` arc on ``dout`` in the corner views,
       and make the SRAM clock step stop where a capture register clocks later than its macro's pin by more than
       that time less the register's hold and 0.05 ns.
     - The characterization record; sign-off's hold on the new arc at ff and ss; the SRAM clock step's check, seen
       to stop once on a capture register planted late.
   * - R29
     - A derate cannot carry a measured setup or hold. The constraints derate only cell delays, one positive factor
       each, so the view's hold of -0.056 ns stays negative at every corner. Should ff measure +0.05 ns, release
       1.1's worst hold at a macro input, +0.095 ns against the view, would be about -0.011 ns, and the derated view
       would still pass it.
     - serious
     - One Liberty view per corner, written at build time from the kit's view and a committed table of measured
       figures, read by role in the flow and in sign-off. The 10% derate on the macro's delays stays for what the
       unextracted netlist leaves out. Sign-off's models check of the views is run if it can finish, and otherwise
       listed with its cause.
     - Sign-off's setup and hold at every macro input at ss and ff on the corner views.
   * - R30
     - The fallback for the read path, a register beside each bank, costs throughput and not latency. The data
       buffer's and the interpolator's credit loops are exactly four cycles and both queues are four deep, so one
       more stage gives four words in five cycles, 130 cycles a symbol against the limit of 112. On E's path the
       stage would take the latency to 22 cycles with no margin.
     - moderate
     - If the fallback is taken, both queues go to a depth of five, and E's capture word is written straight into
       the hand-off queue.
     - The bench's cycles per symbol and latency, if the fallback is taken.
   * - R31
     - Release 1.2's repair aimed at the specification's 0.1 ns at the SRAM inputs and ended at 0.097 ns, over the
       0.09 ns that the floorplan was meant to leave.
     - minor
     - The run-time views put 0.09 ns on those pins, so that repair aims there. Sign-off's SRAM slew check keeps
       the specification's 0.1 ns.
     - The SRAM slew report at ss.
   * - R32
     - The gated SRAM clock pins read 0.155 ns of slew at ss, 3.9 times the view's last table point, and access,
       setup and hold are looked up by clock slew.
     - minor
     - Characterize clock slew to at least 0.2 ns at every corner, or drive the pins with ``sdlclkp_4``, which gives
       about 0.086 ns at ss and is at most 5 ps slower.
     - The characterization table and the clock pin slew at ss.

Looked for and not found in this review: R28 on the data banks, since ``read_ant`` alternates and no data bank is
selected on two edges in a row; the minimum pulse width, 0.8955 ns at tt in the kit's view against a high phase of
about 6.25 ns; the shift port skew; and the half-cycle read budget on release 1.2's layout, where the access can grow
to about 1.9 ns before a read path fails. The rows' last column names runs of release 1.3; the README lists what is
still open.

Findings on the read capture of release 1.3
-------------------------------------------

Re-timed on the measured views, release 1.2's layout missed the data banks' half-cycle read path by 2.3 ns at ss
(run record SRAM timing of release 1.3). The closure then moved the capture of the data banks' read data in front of
the 8:1 mux, beside each bank. The change was reviewed against the statement of work and the specification alone,
before its RTL was written, and these are the findings. The edge count from a read request to the word queue, the
credit loop, 105 cycles a symbol and the latency of 21 were worked through and hold.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - The window's upper bound rests on the valid time at ff, the shortest, which was not yet measured when the
       change was written. E and C are read in consecutive cycles, so a capture register clocked too late there
       takes ``dout`` after it has been pulled low.
     - serious
     - The valid time is measured at ff like the other corners, before the window is used.
     - The characterization record; sign-off's hold on the valid-time arc at ff.
   * - R34
     - Nothing would check the window if the views timed ``dout`` only from the falling edge.
     - serious
     - The corner views carry the valid time as a ``rising_edge`` arc on ``dout`` (R28), so sign-off's hold covers
       every capture register at every corner, and the SRAM clock step's last check stops the flow.
     - Sign-off's hold at ss and ff; the SRAM clock step's check, seen to stop on a planted late register.
   * - R35
     - ``dout``'s output slew at ss is about 0.66 ns at 2 fF and grows by about 0.06 ns a femtofarad, so the
       constraints' 0.75 ns is reached at about 3.5 fF, one register input and a few micrometres of wire.
     - moderate
     - Each used ``dout`` pin drives one sink within 7 um, placed and fixed before global placement: a register
       where one fits between the well taps, otherwise a ``buf_2`` at the pin with the register behind it, and a
       ``buf_2`` for E's ``dout1``, which feeds two registers. The pins are held to the constraints' 0.75 ns in
       sign-off. On the wired figures port 1's edge is about 0.76 ns at tt at any load, since its bit line and not
       the load sets it.
     - The placed check of every read data pin's sink; sign-off's electrical check at ss, tt and ff.
   * - R36
     - The lower row's ``dout1`` pins face the channel between the rows, which soft blockages keep free of logic, so
       128 bank register bits and C's capture registers have no place beside their pins.
     - moderate
     - The layout places each pin's sink by script before global placement and fixes it, in the channel where
       needed. The soft blockage holds back only the placer, so the channel stays closed to other logic.
     - The placed check of every read data pin's sink.
   * - R37
     - A bank register that loads on an enable would get a gate from synthesis, unnamed and placed anywhere, so its
       clock and its macro's pin would come from unrelated parts of the tree.
     - moderate
     - Eight ``lugworm_clock_gate`` instances in the RTL, one for each bank register, enabled by the registered bank
       select, with the test enable on ``scan_en``.
     - The placed check of every gate's test enable; scan shift simulation; sign-off's clock checks.
   * - R38
     - The interpolator's three capture registers share one gate but read three pin groups (E's ``dout1``, E's
       ``dout0`` and C's ``dout1``), so one delay cannot keep each inside its own macro's window.
     - moderate
     - The SRAM clock step groups the capture registers by the pins they read and by place, and gives each group
       its own delay. The RTL is not changed.
     - The SRAM clock step's report of each pin against its window at ss and ff.
   * - R39
     - The registered bank select could be read as a copy of the request, which would switch the mux a cycle early,
       and the added flops and gates were not counted.
     - minor
     - The specification states that the copy loads the bank select at the edge that loads the bank registers, on
       the free-running clock, reset to zero. The change adds 232 flops (eight registers of 32 bits and the select
       copy, less the 32 of the register after the mux) and 8 gates.
     - The locked bench's runs and the stale read check, which makes read data unknown in every cycle but the one
       after a selected read.
   * - R40
     - The specification's clock paragraphs still described one central capture register after the mux.
     - minor
     - Clocks and modes and SRAM clock branches state the window per pin and its capture registers.
     - This review of the changed text.
   * - R41
     - 232 scan flops at eight places across two rows could lengthen chain wires and add shift hold at the joints.
     - minor
     - Chains are stitched by location after the first placement, as before, and hold is repaired in both modes.
     - Scan shift simulation; sign-off's hold in ``shift`` at ff.
   * - R42
     - The window binds nowhere on the data banks, since a data bank's read port is never selected in two
       consecutive cycles, and nothing guards that if the read order changes.
     - minor
     - The specification states the reason. The window is still met on every data bank, and sign-off's hold on the
       valid-time arc, which assumes a read on every edge, guards it whatever the read order.
     - Sign-off's hold at ss and ff on the data banks' registers.

Findings on the SRAM read at ss of release 1.4
----------------------------------------------

Release 1.3's ss read rows were the wired tt rows scaled by 1.69, and the one direct ss transient on the wired
netlist fired the port 0 sense enable 6.22 ns after the falling edge, against a low phase of 6.25 ns. Release 1.4
measures the read on a netlist extracted with resistance and capacitance and chooses between three courses: the
views take the new figures as they are (a), the SRAM clocks are shaped to give the read a longer low phase (b), or a
read pattern that fails at any phase is avoided by design or stays a listed miss (c). The plan was reviewed against
the statement of work and the specification before any of its RTL, and these are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Finding
     - Severity
     - Resolution
     - Test or run
   * - R43
     - The flow loads the slow and the fast corner in one session, and the SRAM clock step and its last check read
       pin arrivals there. With several corners loaded, a generated clock's latency mixes them, so at ff a shaped
       branch would carry the slow corner's latency to its tap, about 1.4 ns late. Holding its lead against that, the
       step would clock the captures about 2.3 ns after the real pin, and the valid-time hold at ff would miss by
       about 1 ns at sign-off, which reads one corner a session. Hold repair at the macro inputs is misjudged alike.
     - serious
     - The step, its last check and hold repair on the SRAM paths run one corner a session with that corner's
       libraries and constraints. The step writes its lags per macro clock pin and corner, and an own check sets
       them beside the routed layout's, read one corner a session with sign-off's parasitics.
     - Run record SRAM clock step one corner a session: on release 1.3's placed database the step chose as before
       and the databases were the same files; a planted generated clock read 1.72 ns late at ff in the two-corner
       session and right in the corner's own. The own lag check on run M2's layout: no lag grown by more than
       0.35 ns (largest +0.259 ns at ss).
   * - R44
     - Course (a) tested pulse widths only. The measured minimum low phase is shorter than the access at every
       corner, since the precharge starts some time after the rising edge, so a phase can pass while setup fails:
       release 1.3's ss setup of +0.304 ns, held by a valid-time hold of +0.062 ns, leaves about 0.33 ns for a
       longer access.
     - serious
     - Course (a) also needs the read test: the measured access times 1.1, the path from ``dout`` to its capture
       register, its setup and 0.4 ns of uncertainty within the half cycle, less the tree's distortion, plus the
       capture lag that the valid-time hold allows. Otherwise (b), with the shaper sized from the read test too.
     - Run record SRAM read at ss, decision of release 1.4: both tests at each corner.
   * - R45
     - The kit's delay cells do not track the macro: ``dlygate4sd3_1`` is about 1.03, 0.53 and 0.37 ns at ss, tt
       and ff, twice as slow at ss as at tt, where the macro's minimum high phase is about 1.5 times. The shortest
       delay that the fast corners allow therefore sets a long one at ss and eats the low phase there.
     - minor
     - No tracking is claimed. The delay's window at each corner is written from the measured minimums, and (b) is
       taken only if the windows of all three corners hold one chain.
     - Run record SRAM read at ss, decision of release 1.4: the windows close, so (b) is not taken.
   * - R46
     - A shaper's gate delays every rising edge at the macro pins (about 0.22 to 0.30 ns at ss, 0.07 to 0.09 ns at
       ff), so release 1.3's capture lags and macro input hold do not carry over, and a fall declared from a
       committed figure would escape the derate.
     - minor
     - Were the clocks shaped, the SRAM clock step would be run again with the shaper in place and no lag or hold
       figure carried over, and an own check would compare the constraints' shaped clocks with the shaper's timed
       delay and the pulse at every macro pin. Release 1.4 does not shape the clocks (R45).
     - Run record Shaped SRAM clock prototype, on a scratch copy of release 1.3's layout: macro input hold at ff
       from +0.174 to +0.078 ns with twenty shapers; its own check failed on a planted figure.

Findings on the third course at ss of release 1.5
--------------------------------------------------

Release 1.4 left 80 MHz at ss a listed miss after two courses, the unshaped clock and a shaper that ends the high
phase a delay after the rising edge. Release 1.5 tries a third: a shaper that delays the SRAM clock's rising edge by
Y and keeps its falling edge. Its plan was read against the statement of work, the specification and release 1.4's
figures before any RTL, and these are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Finding
     - Severity
     - Resolution
     - Test or run
   * - R47
     - The window subtracted one distortion figure from both phases, but the tree's duty distortion is signed and
       differs from pin to pin: on release 1.3's layout the fall reached every pin early at ss, by 0.06 to 0.31 ns.
       At a margin of 5% a pin with 0.31 ns has a window of 2.39 to 2.61 ns and one with 0.06 ns 2.65 to 2.85 ns, so
       one delay cannot serve both.
     - serious
     - Bounds per pin and per phase from the open and close arrivals, intersected over the pins that share a delay,
       and a delay per port where they do not meet.
     - Run record Window of the rise-delaying SRAM clock shaper: on release 1.4's layout the fall reaches the data
       banks D1, D3, D5 and D7 up to 0.45 ns after the rise at the shapers' inputs, and the pins' windows at 5% fall
       in three groups that do not meet, so each port needs its own delay.
   * - R48
     - The plan took the phase loss from the unshaped layout, which closes the window at any margin, while a
       declared shaped clock gets the timer's reconvergence credit, the smaller of the declared rise and fall
       spreads. The committed own phase check asks 1.1 times each minimum with no credit, so it would fail every
       shaped layout.
     - serious
     - The window computed in the model that sign-off uses, on a scratch trial with the shaper placed. Were the
       shaper built, the own phase check would take the views' margin and the same credit and be seen to fail on a
       planted figure.
     - Run record Window of the rise-delaying SRAM clock shaper: sign-off's pulse width on the trial equals the
       trial's own figure at the worst pin (-0.2965 ns). The shaper is not built (run record SRAM read at ss: the
       third course of release 1.5), so the own check was not changed.
   * - R49
     - Hanging the SRAM branches about Y earlier cannot be built, since the taps receive the clock only 2.02 ns
       after the port at ss and 0.80 ns at ff, less than Y. With the shaper, the macro input hold falls to about
       -2.0 ns at ss and -0.9 ns at ff.
     - moderate
     - That option dropped; a hold plan sized at ff and checked at ss, from registers that move with the pin or from
       falling-edge registers, with its cost written down.
     - Run record Window of the rise-delaying SRAM clock shaper: on the trial, with release 1.4's registers, hold
       failed by 2.10 ns at ss and 0.84 ns at ff, first at the port clock gates' enables, which sit behind the
       shapers as well and need the same plan. Not carried further, since the shaper is not built.
   * - R50
     - The minimums were each found with the other phase long, so a sweep at 12.5 ns cannot show 5% on both phases
       at once (12.03 of 12.5 ns), and the window's centre, where the precharge is shortest, was never measured.
     - moderate
     - The high phase swept at each low phase of the window, and the margin confirmed with both phases scaled at
       12.5/(1+m) ns; the joint figures go into the bounds.
     - Run record SRAM joint phase search at ss: no split of 12.5 ns reads right at ss, nor any with 5% or 10% on
       both phases; the nearest right split is 3.2 ns high with 9.4 ns low (12.6 ns), so the shaper is not built
       (run record SRAM read at ss: the third course of release 1.5).
   * - R51
     - The other 256x32 macro's delay chain has 9 stages of fanout 4 (45 inverters), not 45 stages, and the two
       netlists differ in more than the plan listed. The conclusion, no faster read, stands.
     - minor
     - Description corrected, the differences listed from the kit's netlists.
     - Run record SRAM joint phase search at ss, section The other 256x32 macro: the same delay chain, sense
       amplifier, precharge, array and row decoder (the row predecoders that either uses are the same); the
       column multiplexer's transistors, the bit cell's small devices and the diffusion areas differ, and the
       other macro's control drivers are 4 to 15 times narrower. Netlists read, not simulated.
   * - R52
     - The netlist behind the SRAM views carried each transistor's drain-side diffusion contact but tied the source
       side and the macro's supply nets to ideal supplies, while the kit's layout draws the source side as it draws
       the drain, one contact on each strip. Release 1.5's margin case with both in misread at tt at 80 MHz with the
       50% clock, so the views' "met at tt and ff" rested on a netlist that left out a drawn resistance.
     - serious
     - The drawn netlist, with the supply nets' resistance and every source contact as drawn, is the views' basis at
       ss, tt and ff; the views are rebuilt from it with no row scaled and the layout is closed on them; the misses
       that the macro as drawn causes at tt and ff are listed like the one at ss.
     - Run record SRAM read on the drawn netlist; run record The drawn contacts and the supply split at tt (the
       supply nets' resistance alone misreads at tt, the source contacts alone read right); run record Release 1.6
       for the layout and sign-off.

Looked for and not found: a row shared by both ports on this RTL (the assertion of run record One row on both ports
of the SRAM macros never fired), and an error in the window arithmetic itself (the trial's windows close at 6.66%,
where the plan's arithmetic gave about 6.6%).

Findings on release 1.6
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R53
     - The core's configuration fetch crossed to ``pclk`` through a handshake that ``presetn`` holds in reset. With
       ``CONFIG`` at 0x00090361 (M = 8) and ``presetn`` low for 16 us from 100 ns before a packet, the answer came
       when ``presetn`` rose in the packet's second block, and the rest of the packet ran with M = 4: the second
       block was flushed as if its midamble were missing, and the combiner's settings changed.
     - serious
     - While the register file is in reset the core drops its request and answers every fetch with the defaults, and
       the control unit takes an answer only during the packet's training symbol.
     - ``make config-fetch``, three cases against reference runs with ``presetn`` held high: all failed on release
       1.6's RTL and pass on release 1.7's (run record Release 1.7).
   * - R54
     - The scan shift check's trace knew no ``bufinv``, which the stitch takes as an inverting repeater. On release
       1.7's layout the stitch put a ``bufinv_8`` after flop 776 of chain 1, and the check failed although the chain
       was whole.
     - minor
     - ``bufinv`` added to the trace's repeaters and inverters.
     - Own check in run R6: the shift passes through all eight chains (run record Release 1.7).
