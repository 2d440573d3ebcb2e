RTL freeze
==========

The RTL was frozen at commit ``a25152e``. The first full pass to GDS and the whole sign-off run (runs A to D in the
table of runs) called for no change to the RTL: every fix they needed lay in the flow, the constraints or the
sign-off configuration. A later change to ``rtl/`` needs a reason from a report, a review or a failing test. One
such change has been made since, for out-of-range table reads (below), and the frozen RTL is now commit
``c74e766``.

Outline
-------

The frozen netlist gives 47,513 cells, 9,732 of them registers. At the floorplan, with every flop swapped for a scan
flop, cells and macros cover 2,459,059 um2 (the flow's report after macro placement, before taps). In the
outline below that is 44.5% of the core, at a width to height ratio of 1.50.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 2,900.30
     - 1,942.08
     - 5,632,615
   * - Core
     - 2,880.06
     - 1,920.32
     - 5,530,637

A core sized for exactly 44.0% at 3:2 would be 2,895 x 1,930 um (5.589 mm2), 0.5% wider and taller. We keep the
outline above, on which the block is closed, since it lies within the rounding of the 44% target. Taps add about
1.5 points at the floorplan, and repair and the clock tree bring the final utilization to 46.9% (run D).

Defined values for out-of-range table reads
-------------------------------------------

A customer review found constant tables read at indices past their end. Such a read simulates as unknown, and
synthesis is free to put any value there, so two netlists of the same RTL could differ at those indices. Synthesis
of ``a25152e`` listed eight such reads, and a search of ``rtl/`` for constant tables and arrays read by a variable
index found no others. Every other array read there is indexed by a counter or field whose width exactly covers
the array (the pilot estimates, the hand-off queue, the block records, the refiner ring and the reciprocal seed
table, for example).

Each of the eight reads now covers every value its index can take. The filled values are chosen so that the
function at every reachable index stays bit-identical. The change is commit ``c74e766``.

.. list-table:: Tables and reads past their end
   :header-rows: 1

   * - Read
     - Index (bits)
     - Entries before
     - Value past the old end
     - Reason for the value
   * - CORDIC angle ``CordicAngle`` (both CORDIC instances)
     - ``step`` (4)
     - 0 to 13
     - 0 at steps 14 and 15
     - The counter rests at 14 after the last step, where the angle is read but not applied. A zero angle
       leaves ``z`` as it is.
   * - Training sign ``TrainingNegative`` (phase tracker)
     - ``tone_pos[6:1]`` (6)
     - 0 to 55
     - 0 (sign +1) at 56 to 63
     - No tone has a position past 55. A +1 sign leaves the de-rotation as it is.
   * - Reciprocal ``SymbolReciprocal`` (interpolator)
     - ``issue_count + 1`` (5)
     - 1 to 17
     - 0 at 0 and 18 to 31
     - A block holds 1 to 16 symbols and a discarding record 0, so ``R(1)`` to ``R(17)`` are the only ones used.
       Zero is a zero interpolation weight. The estimator reads ``R(5)``, ``R(9)`` and ``R(17)`` by constant
       index, unchanged.
   * - Slot complete flags (data buffer)
     - ``read_slot`` (5)
     - slots 0 to 17
     - clear at 18 to 31
     - There are 18 slots. A clear flag issues no read.
   * - Slot residual-ready flags (data buffer)
     - ``head_slot`` (5)
     - slots 0 to 17
     - clear at 18 to 31
     - A clear flag holds the word back, as for a slot still waiting for its phasor.
   * - Slot residual phasors ``phasor_c``, ``phasor_s`` (data buffer)
     - ``head_slot`` (5)
     - slots 0 to 17
     - 0 at 18 to 31
     - The phasor is read by a compare per slot with a zero default. Zero is the value of an absent term.
   * - Written-this-block marks (interpolator)
     - ``{fetch_index, fetch_ant}`` (7)
     - 0 to 103
     - clear at 104 to 127
     - There are 52 data tones on two antennas. An unmarked correction reads as zero.

The three package tables were lengthened to a power of two. The flag vectors are read through zero-extended
copies, so no flop was added.

Checks after the change
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Checks run on ``c74e766``
   :header-rows: 1

   * - Check
     - Result
   * - Synthesis
     - no read past the end of a table is reported (eight before)
   * - Unit benches and generated cases (``make unit-test``)
     - all pass, worst latency 21 cycles in every case, each review fault caught
   * - Sign-off command, ``design`` and ``bench``
     - PASS, 14 of 14 and 15 of 15 items, ``bench_latency_cycles=21``, ``bench_symbol_cycles=105``
   * - Equivalence, RTL to synthesized netlist
     - equivalent
   * - Equivalence, synthesized netlist to placed database
     - equivalent
   * - Four-state simulation after reset, synthesized netlist, three seeds
     - XPROP PASS, 0 unknown control outputs in 400 core and 250 APB cycles for each seed

The four-state check prints, for each seed::

    seed 1: pclk phase 0.0 ns; core outputs: 400 cycles checked, 0 unknown; apb outputs: 250 cycles checked, 0 unknown: XPROP PASS

The figures of synthesis and placement before and after the change are below, both placed with the same flow
scripts. Synthesis now gives 379 fewer cells, and the register count is unchanged. Synthesis estimates less spare time at the clock (0.04 ns against 0.24 ns) because it trades
spare time for area, but after detailed placement setup slack is 0.50 ns (0.42 ns before) with no negative slack.
The measured cell area moves the utilization after macro placement from 44.5% to 44.4%, so the outline stands.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``a25152e``
     - ``c74e766``
   * - Cells of the synthesized netlist, with the 10 macros
     - 47,523
     - 47,144
   * - Standard cells
     - 47,513
     - 47,134
   * - Registers
     - 9,732
     - 9,732
   * - Area after macro placement (um2)
     - 2,459,059
     - 2,457,652
   * - Setup slack after detailed placement (ns)
     - 0.42
     - 0.50
   * - Hold slack after detailed placement (ns)
     - 0.16
     - 0.12

The clock tree, routing and the whole sign-off were not rerun for this change. A testbench assertion that each
index stays in the range above is to be added to the top-level testbench.
