Release 1.7
===========

Release 1.7 mends the configuration fetch across ``presetn`` and closes the layout again on the changed RTL. This
record covers the fault and its test, the runs of the new layout and sign-off, and the pilot rule, which could not be
settled here.

The fault
---------

At a packet's training start the core asks the register file for a snapshot of ``CONFIG``. The request crosses to
``pclk`` through a two-flop synchronizer and the snapshot handshake, and ``presetn`` holds both in reset, so the
request was answered only after ``presetn`` ended, with whatever ``CONFIG`` held then. Until the answer came the
core kept the previous packet's configuration, and the control unit loaded the answer whenever it came, in the middle
of a packet if need be. Three cases show it:

- A: ``CONFIG`` holds 0x00090233 and a packet runs with it. ``presetn`` falls and stays low over 20 us, and two more
  packets sent during the reset were equalized with 0x00090233 instead of the defaults 0x000C0240.
- B: ``presetn`` falls 100 ns before a packet's first tone and rises 200 ns after it, while an APB write of
  0x000D0452 to ``CONFIG`` is held in its access phase. The write completes about 270 ns after the first tone, and
  the packet was equalized with it instead of the defaults.
- C: ``CONFIG`` holds 0x00090361 (M = 8) and ``presetn`` stays low for 16 us from 100 ns before a regular packet of
  three blocks of eight. The answer came when ``presetn`` rose in the second block, and the rest of the packet ran
  with M = 4: the second block was flushed as if its midamble were missing, and the combiner's settings changed.

The fix
-------

The core sees the register file's reset through the synchronized ``apb_alive`` and two more flops. While it is
high, the core drops its outstanding request, which the ``pclk`` side has lost in its reset, and answers every
fetch the next cycle with the reset values, which is what ``CONFIG`` holds then. The control unit takes an answer
only from the training's first tone until the packet's next symbol starts (data, midamble, an early training symbol
or ``in_last``), so an answer that comes late, from any cause, never changes a running packet's configuration. Both
are in commit ``39b7d7e``.

The test
--------

``make config-fetch`` (``tests/config_fetch``, in ``make test`` through ``review-tests``) runs each case twice in
the simulator: a reference run with ``presetn`` held high and ``CONFIG`` written beforehand to the configuration the
packet must take, and the case itself. Every output tone and its fields in order, the oscillator words, the status
events and the final ``STATUS`` read must equal the reference's, and the input may not stall longer. The bench also
checks that each case's stimulus does what the case says. On the RTL before the fix (``e8ccfdc``) every case failed::

    case A: ERROR ... 104 of 156 output tones differ from the reference
    config fetch case A: FAIL (5 errors)
    case B: ERROR ... 1300 of 1300 output tones differ from the reference
    config fetch case B: FAIL (7 errors)
    case C: ERROR ... 1160 of 1300 output tones differ from the reference
    case C: ERROR ... in_ready held the input for 274 cycles, reference 0
    config fetch case C: FAIL (8 errors)

On ``39b7d7e`` every case passed, with 156, 1,300 and 1,300 tones equal to the reference's. Under the defaults
(M = 4) case C's packet of blocks of eight raises ``STATUS.MISSING`` in every block, in the reference run too, so the
test compares with the reference rather than asking for no event.

The pilot rule
--------------

The specification gives the data symbols the pilot values and polarity of 802.11's OFDM PHY. Whether the NGV-Data
field of IEEE Std 802.11bd-2022 sends them so, or rotates them as the VHT data field does, could not be settled:
the standard's text is not on this machine, which reaches only package registries. Nothing in the tracker, the model
or the tests was changed. Known sequences now names the rule the block assumes and says that it is unchecked against
802.11bd, and the README keeps it open.

Run R5
------

Run R5 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``39b7d7e`` into an empty build folder at
the pinned 14 threads, beside a copy of the lock. It took 59 minutes (3,514 s). Synthesis wrote 43,867 cells
(43,701 in release 1.6's run R3), and the ECO found nothing to mend::

    ECO before: setup 1.312 ns (TNS 0.000) at slow, hold 0.105 ns (TNS 0.000) at fast, 0 slew and 0 capacitance misses
    ECO before: setup of the macros' reads at slow, the listed miss: -3.178 ns at u_interpolator.capture_next[28]$_DFF_P_/D
    ECO before: setup of the macros' reads at fast, the listed miss: -0.256 ns at u_interpolator.capture_next[30]$_DFF_P_/D
    ECO: no violation, database unchanged (17.6 s)

Sign-off ended SIGNOFF FAIL with 27 passed, open on the pending items and failed on two more::

    FAIL  rebuilt      0 of 10 items passed, 1 s
    ERROR mutants      0 of 1 items passed, 457 s
            error run: with no mutant on, run test=resets,seed=3,verilator+rand+reset+2 of lugworm_tb does not pass
            on the RTL as Yosys reads it: BENCH FAIL (2 errors), after: ERROR at edge 0 (): stream outputs still
            high after rst_n fell
    OPEN  slack        40 of 45 items passed, 393 s
            fail setup/func/ss_100C_1v60: -3.231 ns (at least 0), u_interpolator.u_sram_e.u_macro/dout0[28] to ...
            fail pulse_width/func/ss_100C_1v60: -3.6334 ns (at least 0), u_interpolator.u_sram_c.u_macro/clk0; ...
            fail setup/func/tt_025C_1v80: -1.8933 ns (at least 0), u_interpolator.u_sram_e.u_macro/dout0[30] to ...
            fail pulse_width/func/tt_025C_1v80: -0.28534 ns (at least 0), u_data_buffer.u_sram_d2.u_macro/clk0; ...
            fail setup/func/ff_n40C_1v95: -0.28358 ns (at least 0), u_interpolator.u_sram_e.u_macro/dout0[30] to ...
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  drc          3 of 3 items passed, 1861 s
    SIGNOFF FAIL lugworm (not signed off): 27 passed; failed: mutants, rebuilt; open: slack, electrical

``rebuilt`` failed because ``views/`` still held release 1.6's views; they were then written from R5's build
(``make release-views``, commit ``3ac71e0``). The own scan shift check failed too::

    FAIL chain 1 stops after flop 776, reaching no scan data pin and no scan_out

The stitch had passed chain 1 through a ``bufinv_8``, which the flow's stitch takes as an inverting repeater and the
check's trace did not know. With ``bufinv`` added to the trace's repeaters and inverters the shift passed through
all eight chains on R5's layout (256 bits each, no mismatch). Every other own check passed, the static drop at the
strap ends is 0.265% on VDD and 0.268% on VSS, the layout holds 235,821 decap cells (9.31 nF), and the abstract
equals release 1.2's.

The mutants baseline
--------------------

Sign-off's mutants check first runs every bench run on the RTL as synthesis reads it, with no mutant on, and
``+verilator+seed+1``. The testbench's reset run sets ``rst_n`` high at time 0, lowers it before the first ``clk``
edge and, 0.1 period later, requires ``in_ready``, ``out_valid`` and ``osc_valid`` low. With
``+verilator+rand+reset+2`` every register starts at a random value. When the reset synchronizer's output flop starts
at 0, lowering ``rst_n`` gives the core's flops no edge, and they keep their random start until the first rising
edge of ``clk``. In silicon the reset acts on the level, so the design is not at fault. Whether the run passes
depends on the draw alone, which moves with any change of the register set. We ran the reset run at seeds 1 to 20
on both releases' bench builds:

.. list-table:: Seeds at which the reset run fails
   :header-rows: 1

   * - Model
     - Release 1.6 (``e8ccfdc``)
     - Release 1.7 (``39b7d7e``)
   * - RTL, as sign-off's bench runs it
     - 8, 11 (an interpolator assertion at 6 ns), 13, 16
     - 8, 11 (the same assertion), 13, 16
   * - RTL as synthesis reads it, as the mutants check runs it
     - 5, 8, 10, 15, 17, 19
     - 1, 2, 5, 6, 12, 17

Sign-off's bench item runs seed 1 and passes on both. The mutants check also runs seed 1, which release 1.6's
synthesized reading passed by chance and release 1.7's fails. The testbench is locked, so its checks cannot be made
to wait for the reset to act, as sign-off's simulation guide asks of a bench. The mutants check therefore stands in
the pending list. In a scratch copy of the bench, whose three reset checks wait for the first rising edge of
``clk`` with ``rst_n`` low and which holds the design's assertions off until the first reset ends, seeds 1 to 120 of
the reset run passed on the RTL, and sign-off's mutants check (``--only``) caught 29 of 30 and 19 of 20, with
survivors 14 and 90. A planted reset value of 1 on ``in_ready``'s register failed that copy at every seed tried. The
copy is not part of the project.

Two more weaknesses showed in those seeds and are left open. The RTL's own assertions have no ``disable iff`` on the
core's reset, so from a random start they can fire before the reset has acted: the interpolator's one-user check
on port 0 of E at the first edge (seed 11), and its check at line 744 at the second edge, since the register it reads
runs on a gated clock (seeds 24, 53 and 60 of the scratch copy with the assertions back on after one edge). The sink's
check of an output tone with none expected could also judge random start values, though no seed up to 120 did so.

Run R6
------

Run R6 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``98c7cd7`` (R5's RTL and layout scripts,
the mended scan trace, release 1.7's views and pending rows) into an empty build folder at the pinned 14 threads,
beside a copy of the lock. It took 63 minutes (3,781 s). Its synthesized netlist and final DEF, GDS and netlist have
the same SHA-1 as run R5's (final DEF ``b0232016b175``, GDS ``69eca5fb855a``, netlist ``89ba219dfca9``), and its
``--record`` wrote the same ``runs/signoff.csv`` as R5's, which is committed.

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 240 s
    OPEN  mutants      0 of 1 items passed, 308 s
    OPEN  electrical   13 of 19 items passed, 316 s
    OPEN  slack        40 of 45 items passed, 318 s
    PASS  lvs          10 of 10 items passed, 1019 s
    PASS  gatesim      24 of 24 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 2192 s
    figures: ... synth_cells=43867 ... power_mw=79.984 period_ns=12.5 setup_slack_ns=-3.231 hold_slack_ns=0.10797 ...
    SIGNOFF OPEN lugworm (not signed off): 28 passed; open: mutants, slack, electrical; not applicable: frozen, levels, record

The three open groups fail only on the twelve pending items: setup in ``func`` at ss, tt and ff (-3.231, -1.893 and
-0.284 ns; 384, 32 and 383 read data endpoints), the pulse width at ss and tt (-3.633 and -0.285 ns), the read data
slew at every corner in both modes (3.226, 2.869 and 2.355 ns), and the mutants check. Every path that starts
elsewhere meets setup (+1.389 ns at ss in sign-off's endpoint table) and hold (+0.470, +0.204 and +0.108 ns at ss, tt
and ff). The read data hold has 5.53, 4.57 and 3.78 ns to spare, and the macro inputs' hold is +0.835, +0.349 and
+0.160 ns. Power on the bench's workload is 79.98 mW, of which the macros take 52.81 mW.

Every own check of ``make signoff`` passed, the scan shift among them (eight chains, 256 bits each).
``check-sram-pulse`` reported ``func/ss_100C_1v60`` (low phase 6.03 ns against 11.06 ns) and ``func/tt_025C_1v80``
(6.10 against 7.27 ns) as listed misses and passed ``func/ff_n40C_1v95`` (6.12 against 5.52 ns) and shift at every
corner. The SRAM inputs' slew is at most 0.088 ns at slow. The static drop at the strap ends is 0.265% on VDD and
0.268% on VSS, the layout holds 235,821 decap cells (9.31 nF), and the abstract equals release 1.2's.

.. list-table:: Release 1.6 against release 1.7 (runs R3 and R6)
   :header-rows: 1

   * - Figure
     - R3
     - R6
   * - Read setup at ss, tt, ff (listed)
     - -3.680, -2.153, -0.470 ns
     - -3.231, -1.893, -0.284 ns
   * - Pulse width at ss, tt (listed)
     - -4.151, -0.567 ns
     - -3.633, -0.285 ns
   * - Other paths' setup at ss; hold at ss, tt, ff
     - +1.206; +0.468, +0.212, +0.107 ns
     - +1.389; +0.470, +0.204, +0.108 ns
   * - Power (macros)
     - 79.64 mW (52.81)
     - 79.98 mW (52.81)
   * - Synthesized cells (all); cell area
     - 43,701; 654,251 um2
     - 43,867; 656,139 um2
   * - Mutants
     - 28 of 30, 19 of 20
     - not judged (pending)

Power and acceptance
--------------------

``make power-report`` ran on run R6's build at ``98c7cd7`` (runs V4 to V6, about 5 minutes) and wrote
``runs/power_table_1_7.rst``: 80.20 mW on the bench's workload, 59.47 mW on the idle stream (within 65 mW) and
114.98 mW back to back, against 80.52, 59.59 and 115.47 mW on release 1.4's netlist. ``make acceptance`` on the same
build rewrote ``runs/acceptance.rst``, in which only the commit changed: no view of the 512x32 macro is left in the
kit copy, none is instantiated, and the latency is 21 cycles at M = 4, 8 and 16.

Run R7
------

Run R7 is ``signoff run signoff/lugworm.toml -D build=build/full --release -j 8`` from a clean checkout of
``3408688`` (run R6's record and every release 1.7 document but this section committed) on run R6's build, with its
own output folder, beside a copy of the lock. It took 32 minutes (1,937 s).

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    ERROR mutants      0 of 1 items passed, 243 s
    FAIL  electrical   13 of 19 items passed, 257 s
    FAIL  slack        40 of 45 items passed, 261 s
    PASS  drc          3 of 3 items passed, 1771 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lugworm (not signed off): 29 passed; failed: mutants, slack, electrical; not applicable: frozen, levels

The release bars allow no open item, so the twelve pending items fail it with run R6's figures. Every other check
passed, ``lock``, ``rebuilt`` and ``record`` among them.
