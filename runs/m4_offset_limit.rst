Offset limit of M = 4 in the reference model
=============================================

With M = 4 only three pilot updates come before a packet's first midamble, so a large residual offset leaves that
midamble de-rotated off the true phase and the first block's 256-QAM decisions go wrong. The specification gave the
onset as 3 kHz at 20 MHz and 1.5 kHz at 10 MHz. We measured it again on the reference model, and it comes earlier.

What was run
------------

``make m4-offset-limit`` on the model of commit ``e8ccfdc`` (scripts/m4_offset_limit.py, four processes, about
11 s). Each row is 40 packets, seeds 0 to 39, each a training symbol and three blocks of M data symbols closed by
a midamble, 256-QAM (``CONFIG`` with ``MOD`` 4 and ``MU_SHIFT`` 2). The channel is the model's mild static one
(``MILD_STATIC`` in the vector generator): two paths at 0 and 100 ns, the second 10 dB down, no fading, amplitude
900, and no noise. The front end applies every oscillator word as the model's stimulus does. A decision is wrong
when the slicer's point differs from the point that was sent. The table below is the script's output,
``runs/m4_offset_limit.txt``.

.. list-table:: Packets with wrong decisions, of 40
   :header-rows: 1

   * - Width
     - M
     - Offset
     - Packets with errors
     - Wrong decisions
     - Of which in the first block
   * - 20 MHz
     - 4
     - 1.0, 1.5 kHz
     - 0, 0
     - 0, 0
     - 0, 0
   * - 20 MHz
     - 4
     - 2.0 kHz
     - 3
     - 3
     - 3
   * - 20 MHz
     - 4
     - 2.5 kHz
     - 40
     - 154
     - 154
   * - 20 MHz
     - 4
     - 3.0 kHz
     - 40
     - 719
     - 719
   * - 10 MHz
     - 4
     - 500, 750 Hz
     - 0, 0
     - 0, 0
     - 0, 0
   * - 10 MHz
     - 4
     - 1.0 kHz
     - 3
     - 3
     - 3
   * - 10 MHz
     - 4
     - 1.25 kHz
     - 39
     - 155
     - 155
   * - 10 MHz
     - 4
     - 1.5 kHz
     - 40
     - 719
     - 719
   * - 20 and 10 MHz
     - 8 and 16
     - 3.0 kHz
     - 0
     - 0
     - 0

Every wrong decision lies in the first block. The two widths behave alike because the offset that matters is the
phase advance per symbol, and 2 kHz over 4 us and 1 kHz over 8 us are both 0.008 turn. The small differences come
from the 100 ns path, whose phase slope across the tones differs between the widths.

Result
------

With M = 4 the first errors appear at 2 kHz at 20 MHz and at 1 kHz at 10 MHz, one wrong decision in each of three
packets, and 1.5 kHz and 750 Hz are clean. From 2.5 kHz and 1.25 kHz nearly every packet has errors. M = 8 and 16
are clean at 3 kHz at both widths. The specification (Phase tracker and Frequency re-estimation) now states the
limit from this run.

Not covered
-----------

Only the model was run. The RTL's decisions were not compared for these packets here, and the limit rests on the
model and the bench's comparison of the RTL with it. Offsets between 1.5 and 2.0 kHz (750 Hz and 1.0 kHz at
10 MHz) were not tried, nor the vehicular channel, noise or other modulations.
