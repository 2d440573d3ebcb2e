Lugworm-CE release 1.3
======================

Release 1.3 times every path through the ten macros on figures measured in SPICE of the kit's netlist of the macro
at ss, tt and ff, in place of the kit's one typical view, and closes the layout on them, with release 1.2's outline,
pins, function at the ports and locked testbench. The measured read access is six to fourteen times the kit's view
(2.6 to 2.9 ns at ff, 3.7 to 4.1 ns at tt, about 6.3 to 6.9 ns at ss against 0.34 to 0.48 ns), so the data banks'
read data are now registered beside each bank, and each macro's capture registers clock as late after its pin as
the read data's valid time allows. Sign-off on the measured views (run M2) meets setup at ss with +0.304 ns and
hold at ff with +0.095 ns; its slew check at ss and tt stays open on the macros' own read data edge, which no load
brings under the constraints' 0.75 ns.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - A Liberty view of the macro for each corner, written at build time from the kit's view and the committed
       table of measured figures, with a ``rising_edge`` arc for the valid time (review R28), measured setup and
       hold (R29), pulse widths, 0.09 ns on the inputs (R31) and clock slew to 0.3 ns (R32)
     - ``char/``, ``scripts/sram_corner_views.py``, the views stage, the flow, sign-off and the hand-off views
     - every path through a macro is timed on the measured basis; the kit's view is read by nothing but the
       generator and the power table's comparison
   * - The data banks' read data registered beside each bank by a gate of its own, ahead of the 8:1 mux
     - ``lugworm_data_buffer``
     - the half cycle carries only the access; 232 more flops, the same four edges from request to queue, 105
       cycles a symbol and a latency of 21
   * - The SRAM clock step places each macro's capture registers inside the read window at ss and ff: at least
       0.9 ns after the pin, and at least 0.4 ns under the valid time (derated by 0.9) less hold
     - ``flow/sram_clock.tcl``, ``flow/sram_valid.tcl``, ``flow/config.mk``
     - capture lag 2.95 to 3.55 ns at ss and 1.00 to 1.24 ns at ff by the step's estimate, where release 1.2 had
       0.2 to 0.7 ns
   * - Each used read data pin drives one fixed sink within 7 um, placed before global placement, with a placed
       check
     - ``flow/capture_place.tcl``, ``flow/check_placed.tcl``
     - the least load on the macro's slow edge
   * - The routing ECO leaves the read data nets' slew, the macros' own edge, to sign-off
     - ``flow/eco.tcl``
     - the flow no longer stops on a miss that no repair changes
   * - Own power runs in the event-driven four-state simulator, resets released away from a clock edge
     - ``scripts/power/``, the tools folder
     - the runs on the bench's workload and back to back no longer stall (below)

The read capture was reviewed before its RTL (design review R33 to R42). The trials that decided it are in the run
record Release 1.3: the capture window and repeaters alone left the data banks' read path 0.72 ns short at ss.

Figures
-------

Release 1.3's figures come from run M2, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean checkout
of ``ea7f897``, and run N, ``signoff run --release`` from a clean checkout of ``26124d5`` on the same layout, which
passed 31 checks and failed only on the four pending slew items (run record Release 1.3). Release 1.2's come from runs K and L.
Every figure on a path through a macro rests on the wired netlist, scaled at ss, and is an estimate (specification,
SRAM timing).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.2 (runs K, L; kit's view)
     - Release 1.3 (run M2; measured views)
   * - Setup at ss_100C_1v60, 5% OCV, 0.4 ns
     - no negative slack
     - +1.354 ns
     - +0.304 ns, the worst path through a macro (E ``dout1[14]`` to ``capture_prev[14]``) and the block's worst
   * - Hold at ff_n40C_1v95, 0.05 ns
     - no negative slack
     - +0.102 ns
     - +0.095 ns (a port path); +0.062 ns at ss, on the valid time arc
   * - Hold on the valid time arc (R28), E's and C's and the banks' capture registers
     - timed, positive
     - not timed
     - +0.157 ns at ff, +0.062 ns at ss
   * - Hold at a macro input, measured hold
     - no negative slack
     - +0.102 ns against the kit's -0.056 ns hold (-0.035 ns on the measured views)
     - +0.174 ns at ff
   * - Scan shift at 25 MHz; shift port skew
     - 40 ns; at most 1.2 ns
     - +15.18 ns; 0.182 ns
     - +14.05 ns; 0.319 ns
   * - SRAM input slew at ss
     - at most 0.09 ns (repair), 0.1 ns (check)
     - 0.097 ns
     - 0.089 ns
   * - SRAM clock pin slew at ss
     - within the views' tables
     - 0.155 ns, past the kit's 0.04 ns
     - 0.141 ns, inside the views' 0.3 ns
   * - Power on the bench's workload; the macros
     - at most 85 mW; at most 56 mW
     - 77.86 mW; 52.83 mW
     - 79.31 mW; 52.81 mW
   * - ``make power-report``: bench, idle, back to back
     - all measured on the final netlist
     - 77.17, 58.00 and 109.27 mW (own runs on release 1.2's netlist, this release)
     - 79.47, 59.09 and 113.65 mW (runs R1 to R3)
   * - IR drop; at the strap ends
     - within 3%
     - 0.03%; 0.26% and 0.26%
     - 0.03%; 0.26% and 0.27%
   * - Latency; cycles per symbol
     - at most 22; at most 112
     - 21; 105
     - 21; 105
   * - Die and pins
     - unchanged
     - 2,900.30 x 1,942.08 um, 199 pins, 338 shapes
     - the same, equal to release 1.2's abstract
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - Sign-off
     - SIGNOFF PASS; ``--release`` with nothing open
     - PASS; release passed
     - open: slew at ss and tt on the macros' read data edge (pending); every other check passed
   * - Cells
     - 
     - 43,006 synthesized, 9,732 registers
     - 43,415 synthesized, 9,964 registers

The worst setup path at ss runs from E's ``dout1[14]`` to the interpolator's ``capture_prev[14]``: the read access
takes about 7.0 ns of the path with the 10% derate, and the capture register clocks about 3.3 ns after E's pin. The
worst hold at ff is a port path (``in_i[3]`` into the input register), and the valid time arc's worst at ff is
``d2`` ``dout1[23]`` into its bank register with +0.157 ns.

Power
-----

``make power-report`` on run M2's final netlist now simulates the bench's workload, the idle stream and back to back
in the event-driven four-state simulator (runs R1 to R3, ``runs/power_table_1_3.rst``). The runs on release 1.2's
netlist stalled in the cycle-based simulator because 25 set flops behind inferred clock gates, closed in reset, never
saw an edge there from an all-zero start (run record Own power runs of release 1.2); the same runs on release 1.2's
netlist, made now, give its table.

.. list-table:: Own power runs at tt_025C_1v80 (mW)
   :header-rows: 1

   * - Workload
     - Release 1.2's netlist
     - Release 1.3's netlist (run M2)
   * - Bench's workload (sign-off's figure)
     - 77.17 (77.86)
     - 79.47 (79.31)
   * - Idle, clocks running (at most 65)
     - 58.00
     - 59.09
   * - Back to back
     - 109.27
     - 113.65

The 1.4 to 2.3 mW more than release 1.2 are the bank registers and their gates, the chains of delay cells in front of
the capture registers and the buffers at the read data pins. The macros' power rests on the kit's typical view at
every corner.

Views
-----

``views/`` holds release 1.3's abstract LEF, a timing view per mode and corner, each mode's constraints and
``release.txt``. ``make signoff`` compared the built abstract with release 1.2's (``views_1_2/``): the same outline
and the same 199 pins with 338 shapes. The block's timing views time its SRAM paths on the measured corner views.

What is known to be missing or unchecked
----------------------------------------

- Every figure through a macro is an estimate. The wired netlist adds each bitcell's extracted wire and bit-line
  diffusion to the kit's netlist but leaves out all resistance, the periphery's wire and the clock buffers, which
  would lengthen the access further. The macro's layout was extracted in full (capacitance only) but not simulated.
- At ss the wired netlist's sense enable fires 6.22 ns after the falling edge, 0.03 ns before the next rising edge of
  80 MHz, and the next read of port 0 after a column change returned 0 for every 1. The ss rows are therefore wired
  tt scaled by 1.69, and whether the macro reads right at ss at 80 MHz is not settled in simulation.
- Sign-off's slew check at ss and tt is pending: the macros' read data edge is over 0.75 ns at any load (port 1
  about 0.78 ns at tt, about 1.3 ns at ss). ``signoff run --release`` therefore ends open, not passed.
- Sign-off's models check of the corner views was not run: each of its arcs simulates the whole macro bit by bit,
  about 13 minutes a transient at tt here.
- The minimum pulse widths were measured at 0.155 ns of clock slew only and stand for every clock slew.
- Release 1.2's open points stand where this release does not change them (its release note).
