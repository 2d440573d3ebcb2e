CONFIG window just after presetn
================================

The interface's row for a ``CONFIG`` write near the start of a packet says that a write completing up to 60 ns after
the edge that accepts the packet's first tone is taken. That did not hold for a packet that starts just after
``presetn`` ends. With ``CONFIG`` at 0x00090330, ``presetn`` low, a write of 0x000D0452 held through the reset and
completing at the fourth ``pclk`` edge after it, and a packet whose first tone was accepted 43 ns after ``presetn``
rose, the packet was equalized with the defaults (0x000C0240) although the write completed 27 ns after that tone.

Cause
-----

While the core sees the register file's reset, it answers its own fetch with the defaults. It sees that reset
late:

- the register file leaves reset at the second ``pclk`` edge after ``presetn`` rises, up to 40 ns later,
- ``apb_alive`` rises at the second ``clk`` edge after that, up to 25 ns later,
- ``register_reset`` falls two ``clk`` edges after that, 25 ns later.

So the core answers with the defaults until up to 90 ns after ``presetn`` rises. A packet's fetch looks at
``register_reset`` two edges after the edge that accepts its first tone, so a packet accepted up to just under
65 ns after ``presetn`` rises can take the defaults while ``CONFIG`` already holds the write. This is a limit of the
cycles in which the register file leaves reset, like the one the row already gives after ``rst_n``, so the
interface gains a sentence and the RTL stays as it is. We added the row's own allowance for path delays (the
crossing's 12.5 ns bound and the difference between the two clock trees, which take the 65 ns of RTL simulation to
85 ns in the row). So for a packet whose first tone is accepted less than 85 ns after ``presetn`` ends, a write
that completes after ``presetn`` ends may or may not be taken.

What was run
------------

``make presetn-window`` (``scripts/presetn_window``) on the RTL of commit ``c31833f``, release 1.7's RTL, in
Verilator 5.046 without path delays, about a minute. Each trial resets the core, writes 0x00090330, lowers
``presetn`` for 150 ns with the write of 0x000D0452 held from its start, and sends a training symbol and one data
tone with the demapper ready. ``presetn`` rises at 400 points 0.25 ns apart over the 100 ns in which the two clocks'
phases repeat, and the first tone is accepted at one of 14 successive ``clk`` edges from one before the rise. The
bench reads the configuration that the core takes from the crossing, a net inside the design. Three starting phases
of ``pclk`` against ``clk`` were swept. At 1.3 ns some ``clk`` edges come 12.45 ns after a ``pclk`` edge, close to the
latest that the core can see the register file's release. The write completed 60.2 to 80.0 ns after ``presetn``
rose. The table is the target's output, ``runs/presetn_window.txt``.

.. list-table:: Packets by the phase of pclk
   :header-rows: 1

   * - ``pclk`` phase
     - Trials
     - Accepted before the rise, not on the defaults
     - Accepted after it, on the defaults
     - Of those, against the row without the new sentence
     - Latest such first tone
     - Earliest first tone that took the write
     - Write taken 85 ns or more after the first tone
   * - 1.30 ns
     - 5,600
     - 0 of 200
     - 1,800
     - 1,440
     - 64.75 ns
     - 47.50 ns
     - 0
   * - 2.55 ns
     - 5,600
     - 0 of 200
     - 1,760
     - 1,440
     - 63.50 ns
     - 46.25 ns
     - 0
   * - 3.70 ns
     - 5,600
     - 0 of 200
     - 1,728
     - 1,440
     - 62.50 ns
     - 45.25 ns
     - 0

Every packet took either the defaults or the write. No packet accepted 65 ns or more after ``presetn`` rose took the
defaults, and every packet that started while ``presetn`` was low took them. The summary script fails on a log
without its closing line, which we saw once with the line cut from one log.

What was not run
----------------

The probe runs the RTL without path delays, so the 20 ns added for them rests on the row's own allowance and not on
a run of the netlist. It holds one write and one packet shape. A write that begins after ``presetn`` ends, rather
than one held through it, was not swept, although it completes later and meets the same answer.
