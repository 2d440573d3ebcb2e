Slew limit of the SRAM read data nets
=====================================

The macros' read data pins leave with the macro's own edge, 1.316 ns at ss on release 1.3's scaled figures and up to
0.779 ns on port 1 at tt, and the constraints hold every net to 0.75 ns. Run M2's four electrical slew items at ss
and tt fail on these pins alone. We looked for a constraint that holds the read data nets to a limit of their own,
justified by that edge and by the receiving cells' tables (at ss the ``D`` pin of ``sdfxtp`` and the ``A`` pin of
``buf_2`` are characterized to 5 ns of input slew and carry a ``max_transition`` of 1.5 ns), while every net
that a cell drives stays held to 0.75 ns. No such constraint can be written, and the four items stay pending. The
constraints keep their design limit of 0.75 ns, with the reason beside it.

How the timer finds a pin's limit
---------------------------------

OpenSTA takes ``set_max_transition`` on the design, on ports and on clocks (``-clock_path`` and ``-data_path``), and
refuses pins, nets and instances. Its source is not on this machine, so the rule was read from the timer's own
reports on run M2's layout (``report_check_types -max_slew -net``, one net at a time). A pin's limit is the smallest
of the design's limit, the limit of every clock whose paths reach the pin (its clock path limit on the clock tree,
its data path limit elsewhere), the port's limit at a port and the Liberty limit of the pin. A clock's limit can
only tighten. A pin that no clock reaches gets the design's limit and its Liberty limit alone. That holds for two
kinds of pins, in both modes:

- pins that case analysis holds constant, which are the whole scan enable and test mode trees and the tie cells,
- pins reached only from inputs without an input delay (``rst_n``, ``presetn``, and ``scan_in`` in functional
  mode), which in shift mode include the reset trees behind the bypass.

Two variants of the candidate below show it. With the design's limit left at 0.75 ns, the read data clocks' 1.5 ns
changed nothing (``dout1[23]`` of ``d4`` stayed at 0.75 ns). With no design limit at all, the constant net behind
``load_slew13680`` was held to its Liberty limit of 1.512 ns and the unclocked net behind ``rebuffer15315`` to
1.488 ns.

Sign-off holds a listed macro pin (``[[timing.macro_pin]]``) to the design's limit exactly, and any other pin to
the timer's limit. So a read data pin is never held looser than the design's limit, and whatever design limit lets
the read data pass (at least 1.316 ns at ss and 0.779 ns at tt) also holds every constant and unclocked net of the
block. The constant nets alone have 1,457 cell outputs.

The candidate tried
-------------------

The candidate gave each macro clock pin a clock of its own, so that only the read data fall in a looser data domain,
and let the design's limit no longer bind:

.. code-block:: tcl

    foreach pin [get_pins *.u_macro/clk*] {
        regsub -all {[.\[\]/]} [get_full_name $pin] _ name
        # Each macro clock pin launches only that port's read data, so a clock of its own there marks the read data nets.
        create_generated_clock -name sram_read_$name -source [get_ports clk] -divide_by 1 $pin
    }
    set_max_transition 1.5 [current_design]
    set_max_transition -clock_path 0.75 [all_clocks]
    set_max_transition -data_path 0.75 [get_clocks {clk pclk}]
    set_max_transition -data_path 1.5 [get_clocks sram_read_*]

Sign-off's timing group on run M2's layout (``signoff run signoff/lugworm.toml -D build=... --only timing -j 4``)
passed the four slew items, and every setup and hold figure stayed within 6 fs of run M2's. Its ``sdc`` check failed
only because the 20 new clocks have no ``[[timing.clock]]`` entry for their uncertainty.

.. list-table:: Sign-off's timing group on run M2's layout
   :header-rows: 1

   * - Figure
     - Run M2
     - Candidate
   * - Slew items at ss and tt, both modes
     - fail, 640 and 320 pins over
     - pass
   * - Setup at ss, func (ns)
     - 0.304496
     - 0.304494
   * - Hold at ss, func (ns)
     - 0.062164
     - 0.062164
   * - Setup at ff, func (ns)
     - 3.451147
     - 3.451148
   * - Hold at ff, func (ns)
     - 0.09547
     - 0.09547

The own slew test (below) then found the candidate holding 14,720 pins in functional mode and 15,584 in shift mode
to more than 0.75 ns, at every corner. At ss, with sign-off's parasitics, they fall into these groups:

.. list-table:: Pins on nets that a cell drives, held to more than 0.75 ns by the candidate at ss
   :header-rows: 1

   * - Group
     - func
     - shift
     - Worst slew (ns)
   * - Constant by case analysis (scan enable, test mode, tie cells)
     - 13,848
     - 13,848
     - 0.501 (``rebuffer17610/Y``)
   * - Reached only from an input without a clock
     - 114
     - 986
     - 0.734 in func (``rebuffer15315/X``), 0.431 in shift
   * - Behind a read data pin (its ``buf_2`` and the hold cells after it)
     - 746
     - 746
     - 0.118 (``sram_read_buffer_11/X``)

The test's counts also take in the load pins on the nets of the constant and unclocked input ports themselves (12
in func, 4 in shift). The last group shows a second limit of the clock approach. At 239 of the 352 used read data pins the sink is a
``buf_2`` beside the pin, and a buffer's output has the same clocks as its input, so it takes the read data's limit.

To show the difference, two nets were loaded by 0.15 pF each in a copy of the constraints: the scan enable net
behind ``load_slew13680`` (0.865 ns) and the clocked net behind ``load_slew14342`` (1.156 ns).

.. code-block:: text

    constraints as released, both modes at ss:
        657 pins over: the 640 read data pins, load_slew13680/X 0.865 ns, load_slew14342/X 1.156 ns and their loads
    candidate, both modes at ss:
        fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew14342/X 1.156 ns (at most 0.75), load_slew14343/A 1.156 ns (at most 0.75)

The candidate lets the loaded scan enable net pass unseen.

The candidate in the flow
-------------------------

The flow reads the same constraints with the slow and fast corners in one session, and there a generated clock's
latency mixes the corners. In such a session on run M2's layout and parasitics, with the candidate, E's ``clk0`` took the slow corner's arrival (4.052 ns) at the fast
corner as well, in place of 1.501 ns, and the hold at ``addr0[3]`` at ff read -2.319 ns in place of +0.269 ns. Hold
repair and the SRAM clock step would then act on false figures and change the layout. With one corner a session, as
sign-off reads them, the same paths time exactly as before. A constraint of this kind would have to create its
clocks and raise the design's limit only in a session that loads one corner, so that the flow keeps reading the
design limit of 0.75 ns.

The own slew test
-----------------

``make slew-test`` (``scripts/slew_test.mk``, ``tests/slew/slew_limits.tcl``) reads the routed layout in each mode
at ss, tt and ff, with the constraints read as sign-off reads them, and asks the timer for the limit of every pin on
every net that a cell or an input port drives. It fails where a pin is held looser than 0.75 ns or has no limit at
all. The nets of the macros' read data are left out, and the port pins too, since the timer's report of a net lists
cell pins only. It first runs once on the functional constraints with the design's limit raised to 1.5 ns, and
fails unless that is caught.

.. list-table:: The own slew test on run M2's layout
   :header-rows: 1

   * - Constraints
     - Nets
     - Pins
     - Held looser than 0.75 ns
   * - As released, each mode at ss, tt and ff
     - 62,537
     - 213,758
     - 0
   * - Design limit raised to 1.5 ns (planted), func at ss
     - 62,537
     - 213,758
     - 213,188
   * - Candidate, func and shift at each corner
     - 62,537
     - 213,758
     - 14,720 and 15,584

What is left
------------

The four slew items stay pending with the macro's own edge as their cause. A limit of their own for the read data
nets needs a way to hold a net by name, which neither OpenSTA nor sign-off offers, or read data edges under 0.75 ns
from the characterization of the extracted macro. The candidate's ``sdc`` check and its reading in synthesis were
not followed further.
