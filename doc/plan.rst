Lugworm-CE specification
========================

Lugworm-CE tracks the channel of one spatial stream received on two antennas in an 802.11bd receiver. It sits
between the FFT and the soft demapper of the baseband, one per chip. Data symbols are held in a circular buffer until
the next midamble has been estimated, and each held tone is then equalized with an estimate interpolated between the
midambles on either side of it, refined symbol by symbol from its own decisions. The block is one flat level,
``lugworm``, on sky130hd at 80 MHz, with ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (256 words of 32 bits,
one read-write port and one read port). The 512x32 macro of the earlier memory release is never used.

This document is the specification. The reference model in ``model/`` follows it bit for bit, and the register
transfer level follows the model. Ports and registers are in the interface document (Lugworm-CE interface).

Symbols and tones
-----------------

Both channel widths use the same 56 occupied tones, -28 to -1 and 1 to 28. We number them in ascending order with a
tone position ``i`` from 0 to 55, so tone ``t`` has ``i = t + 28`` for negative tones and ``i = t + 27`` for positive
ones. The pilots are at tones -21, -7, 7 and 21 (positions 7, 21, 34 and 48). The other 52 are data tones, with a
data index ``d`` from 0 to 51 in the same ascending order.

The FFT sends a symbol as 112 antenna-tones: for each tone in ascending order, antenna 0 and then antenna 1. A
symbol therefore occupies the antenna-tone positions ``p = 2 i + a`` from 0 to 111. A 20 MHz symbol lasts 4 us (320
cycles of ``clk``) and a 10 MHz symbol 8 us (640 cycles), but the block never needs to know the width, since it is
paced by the stream alone.

A packet is a training symbol followed by data symbols, with a midamble after every M data symbols. M is 4, 8 or 16
and comes from the ``SPACING`` field of ``CONFIG``. ``in_last`` marks the last antenna-tone of the packet.

Numeric formats
---------------

All values are two's complement integers unless marked unsigned. ``>>`` is an arithmetic shift right, which rounds
towards minus infinity. ``round_k(x)`` means ``(x + 2^(k-1)) >> k``. ``sat_n(x)`` clamps ``x`` to the signed
``n``-bit range. Phases are fractions of a turn. A 16-bit phase has ``2^16`` units to the turn and wraps. The phase
tracker keeps 32-bit phases with ``2^24`` units to the turn, which wrap at 256 turns.

.. list-table:: Word formats
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - FFT tone ``Y`` (``in_i``, ``in_q``)
     - 12-bit signed, I and Q
     - received units
   * - Phasor ``(c, s)``
     - 12-bit signed
     - 1024 is 1.0
   * - De-rotated tone ``Y'``, held word
     - 16-bit signed I and Q
     - received units
   * - Channel estimate ``H``, correction ``c``
     - 16-bit signed I and Q
     - received units per unit symbol
   * - Equalized tone ``X`` (``out_i``, ``out_q``)
     - 12-bit signed
     - 1024 is 1.0 (unit average energy)
   * - Channel-state weight (``out_csi``)
     - 12-bit unsigned
     - ``P >> CSI_SHIFT``, clamped at 4095
   * - Oscillator word (``osc_word``)
     - 12-bit signed, sign-extended to 16 bits
     - ``2^-16`` turn per symbol duration

A transmitted data point of unit average energy equalizes to about 1024 times its value. At 20 MHz one LSB of the
oscillator word is 3.815 Hz (``2^-16`` turn per 4 us), and at 10 MHz 1.907 Hz. The front end knows the width and
scales the word itself.

Known sequences
---------------

The training symbol and every midamble carry the sign ``L(i)`` on position ``i``, the 56-tone long training sequence
of 802.11n, from tone -28 to 28::

    +1 +1 +1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1 +1 +1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1 +1
    +1 -1 -1 +1 +1 -1 +1 -1 +1 -1 -1 -1 -1 -1 +1 +1 -1 -1 +1 -1 +1 -1 +1 +1 +1 +1 -1 -1

The four pilots of data symbol ``n`` (counted from 0 at the first data symbol after the training symbol, midambles
not counted) carry ``(+1, +1, +1, -1) * q(n)`` at tones -21, -7, 7 and 21. ``q(n)`` is the pilot polarity of
802.11: ``q(n) = 1 - 2 b(n)``, where ``b`` is the output of the scrambler ``x^7 + x^4 + 1`` started at all ones, so
that ``q`` begins ``+1 +1 +1 +1 -1 -1 -1 +1``. The sequence repeats after 127 symbols. In the register transfer
level it is a 7-bit shift register ``r`` that starts at ``1111111`` for each packet. The bit of symbol ``n`` is
``b = r[6] ^ r[3]`` (bits numbered so that ``r[6]`` is the oldest), and after each data symbol ``r`` shifts by one
place with ``b`` entering at ``r[0]``.

The block assumes the pilot values and polarity sequence of the OFDM PHY (IEEE Std 802.11, OFDM PHY specification,
Pilot subcarriers), counted from the first data symbol. This rule is unchecked against the pilot subcarriers of the
NGV-Data field in IEEE Std 802.11bd-2022. The VHT data field (IEEE Std 802.11, VHT PHY specification, Pilot
subcarriers) has a different rule, which rotates the four pilot values by one place each symbol and starts the
polarity at ``q(n + 4)``.

CORDIC
------

Angles and phasors come from one iterative CORDIC, shared in the phase tracker and again in the frequency
estimator. Both modes use 14 steps with the angle table ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
10, 5, 3, 1`` (``atan(2^-k)`` in 16-bit phase units).

Vectoring, ``angle(x, y)``, takes a wide complex value and returns a 16-bit phase.

#. Normalize. Find the smallest ``h >= 0`` for which both ``x >> h`` and ``y >> h`` lie in ``[-2^14, 2^14)``, and
   take ``x = x >> h`` and ``y = y >> h``.
#. If ``x < 0``, negate both and start with ``z = 32768`` (half a turn), otherwise with ``z = 0``.
#. For ``k`` from 0 to 13: if ``y >= 0``, then ``x, y, z = x + (y >> k), y - (x >> k), z + A[k]``, otherwise
   ``x, y, z = x - (y >> k), y + (x >> k), z - A[k]``. All three update together from the old values.
#. The angle is ``z`` modulo ``2^16``, read as a signed 16-bit phase.

An input of zero gives the angle 0. The datapath needs 18 bits for ``x`` and ``y``.

Rotation, ``phasor(z)``, takes a 16-bit phase and returns ``(c, s)`` with 1024 standing for 1.0.

#. If the phase, read as signed, lies in ``[-16384, 16384)``, start with ``x = 9949``, ``y = 0``, otherwise with
   ``x = -9949``, ``y = 0`` and ``z = z - 32768``, read again as a signed 16-bit phase.
#. For ``k`` from 0 to 13: if ``z >= 0``, then ``x, y, z = x - (y >> k), y + (x >> k), z - A[k]``, otherwise
   ``x, y, z = x + (y >> k), y - (x >> k), z + A[k]``.
#. ``c = round_4(x)`` and ``s = round_4(y)``.

The start value 9949 is ``2^14`` divided by the CORDIC gain, so the result has a magnitude of about 1024.

De-rotation
-----------

Every tone is multiplied by a phasor ``(c, s)`` that stands for ``exp(-j phi)``, with the rounding fixed as

.. code-block:: text

    I' = round_10(I c + Q s)
    Q' = round_10(Q c - I s)

The phase tracker de-rotates each tone on entry. For the training symbol and midambles the phasor also carries the
training sign, ``(c, s)`` becomes ``(L(i) c, L(i) s)``, so that ``Y'`` is directly the least-squares estimate of
the channel. The same formula removes a data symbol's residual rotation when it leaves the buffer.

Phase tracker
-------------

The tracker keeps a phase ``phi`` and a phase increment per symbol ``w``, both 32-bit with ``2^24`` units to the
turn, and makes one update for every symbol of the packet, the midambles included. An update for symbol ``j``
predicts symbol ``j + 2``. The phase used to de-rotate symbol ``j`` on entry is therefore ready one whole symbol
before the symbol starts, so ``in_ready`` never waits for the tracker.

At the training symbol (``j = 0``) the state is cleared: ``phi = 0``, ``w = 0``, and the predictions ``P1`` and
``P2`` for symbols 1 and 2 are both 0. The training symbol itself is de-rotated with the phasor of phase 0 (``c =
1024``, ``s = 0`` before the sign).

Each data symbol ``j`` is measured from its pilots. With ``Y'`` the de-rotated pilot antenna-tones and ``G`` the
pilot estimates of the last midamble or training symbol (kept in flops, eight complex words), the correlation is

.. code-block:: text

    z = sum over the 4 pilot tones and both antennas of  v * Y' * conj(G)

with ``v`` the pilot's known sign ``(+1, +1, +1, -1) * q(n)``. Each product is ``Y'`` times ``conj(G)`` computed
exactly (16 by 16 bits), and the sum is exact. The residual of the symbol is ``theta = angle(z)``, a 16-bit phase.
The update for data symbol ``j`` is then

.. code-block:: text

    m   = Pj + (theta << 8)          measured phase of symbol j
    p   = phi + w                    state carried to symbol j
    e   = m - p
    phi = p + (e >> 1)
    w   = w + (e >> 3)
    Pj+2 = phi + 2 w

A midamble has no pilots of its own, so its update only carries the state forward: ``phi = phi + w`` and ``Pj+2 =
phi + 2 w``. All sums wrap at 32 bits. A prediction ``P`` is turned into the 16-bit entry phase ``round_8(P)``
modulo ``2^16``, and the entry phasor is ``phasor(round_8(P))``. By the de-rotation formula this multiplies the
tone by ``exp(-j P)``.

The residual phasor of data symbol ``j`` is ``phasor(theta)``. It is kept with the symbol's slot in the buffer and
applied when the symbol leaves, so that every held tone is corrected by its own symbol's measured pilot phase. This
removes the error that the two-symbol prediction leaves on the first symbols of a packet, where no earlier pilots
exist. The held words are prefetched, so this correction is not in the latency chain.

With M = 4 only three pilot updates come before the first midamble, so at large offsets that midamble is
de-rotated off the true phase. On the mild static channel of the model's vectors (paths at 0 and 100 ns, the second
10 dB down) without noise, M = 4 gives 256-QAM decision errors in the first block from 2 kHz at 20 MHz and from
1 kHz at 10 MHz, and none at 1.5 kHz and 750 Hz. M = 8 and 16 give none at 3 kHz (run record Offset limit of M = 4
in the reference model).

Oscillator correction in the tracker. When a correction word ``u`` is sent at a midamble, the front end applies it
from the third symbol after that midamble on, so the symbols from that one on rotate ``u`` units less per symbol.
The tracker takes it into account in the update of the first data symbol after the midamble: after the update
above, and before the prediction, ``phi = phi + (u << 8)`` and ``w = w - (u << 8)``, and the prediction then
follows as usual. The prediction for the midamble's second successor already made, and the next update's carried
state, then both come out right. If the symbol after the midamble is not a data symbol of the same packet, the
correction is dropped from the tracker, and the front end must not apply it either (``osc_valid`` is only pulsed
once that data symbol has started, see below).

Midamble estimator
------------------

The least-squares estimate of position ``i`` and antenna ``a`` is the de-rotated tone ``Y'``, since the training
sign is already in the phasor. Smoothing runs across tones of one antenna, in tone order, with the DC gap between
tones -1 and 1 counted as a neighbour boundary:

.. code-block:: text

    H(i) = LS(i)                                        at tones -28, -1, 1 and 28
    H(i) = (LS(i-1) + 2 LS(i) + LS(i+1) + 2) >> 2       everywhere else

for I and Q alike. The four outer tones take the unsmoothed estimate because a one-sided filter there gives a phase
error on any channel with delay spread, which the pilots cannot see. With a single path 200 ns into the window, the
older ``[3 1]/4`` edge filter put 0.097 rad of error on tone -28 and decided 256-QAM corner points wrongly.

The estimates are written into the estimate store E, which has two halves, one for each of the last two
estimates. The training symbol writes half 0, and each midamble writes the other half from the last one, so that
``H_prev`` is always in the half written last and ``H_next`` goes into the other. The pilot estimates of the new
half replace ``G`` in the tracker.

Frequency re-estimation
-----------------------

At a midamble ``m`` whose block held exactly M data symbols since the previous estimate (the training symbol or the
previous midamble), the estimator computes

.. code-block:: text

    r     = sum over all 56 tones and both antennas of H_next * conj(H_prev)     exact
    D     = Pm - Pprev                          entry phases of the two estimates, 32-bit wrap
    T     = angle(r) + round_8(D) - 2 uprev     exact signed sum
    u     = sat_12(round_16(T * R(M + 1)))

``Pm`` and ``Pprev`` are the predictions with which midamble ``m`` and the previous estimate were de-rotated, and
``round_8(D)`` is taken as a 24-bit signed number. ``uprev`` is the word sent at the previous estimate, or 0 if none
was sent. The front end applied it only from the third symbol after the previous estimate, so two of the M + 1
symbol steps still carried the old offset, and the observed advance exceeds the one that remains by ``2 uprev``.
The ``r`` sum uses the smoothed estimates as they are stored in E. ``R(j) = round(2^16 / j)`` for ``j`` from 1 to 17 is
the reciprocal table shared with the interpolator (``R(5) = 13107``, ``R(9) = 7282``, ``R(17) = 3855``).

``u`` is the mean phase advance per symbol that remains, in units of ``2^-16`` turn per symbol. It leaves on
``osc_word`` with a one-cycle ``osc_valid`` pulse once it is ready and the first antenna-tone of the next data symbol
has been accepted, at the latest 64 cycles after that tone, and becomes ``uprev`` for the next estimate. The front
end adds it to its own frequency correction and applies the change from the third symbol after the midamble on. If
the block held fewer or more than M data symbols (an early midamble or a missing one), or the next symbol is not a
data symbol of the same packet, no word is sent and ``uprev`` becomes 0.

The word is limited to the 12-bit signed range, -2,048 to +2,047, because the front end's synthesizer takes a step
of at most 12 bits per word. A larger word must never reach it. An offset beyond the range below can give one, and
so can a midamble corrupted by interference, whose ``angle(r)`` alone can reach half a turn. The limited word is the
one that is sent (sign-extended to 16 bits on ``osc_word``), the one that the tracker folds in, and the one that
becomes ``uprev``. An offset beyond the range is then removed over several estimates, each word at most the limit.

.. list-table:: Range of the correction word
   :header-rows: 1

   * - Width
     - One unit
     - +2,047 units
     - -2,048 units
   * - 20 MHz
     - 3.815 Hz
     - +7.809 kHz
     - -7.813 kHz
   * - 10 MHz
     - 1.907 Hz
     - +3.904 kHz
     - -3.906 kHz

The offsets that the block is specified for, up to 3 kHz at either width with M = 8 and 16 and below the limit of
section Phase tracker with M = 4, give at most about 786 units at 20 MHz and 1,573 at 10 MHz, well inside the
range. Every test case at these offsets gives the same words as with the 16-bit range.

Data buffer
-----------

The buffer holds 18 slots of one data symbol each, in the eight data banks D0 to D7. Antenna ``a`` uses banks ``4a``
to ``4a + 3``. Within an antenna the word address is ``slot * 52 + d``, of which 936 of 1,024 words are used. The bank
is ``4 a`` plus address bits 9 and 8, and the row is address bits 7 to 0. Each word is ``Y'`` of one antenna-tone
as 16-bit I (bits 31 to 16) and 16-bit Q (bits 15 to 0). Slots are used in circular order, and a slot is written only
while it is free and read only while it is held, so no address is written and read in the same cycle. The residual
phasor of each slot is kept in flops beside the slot manager.

Each bank's read data are registered at the rising edge that follows the read, in a 32-bit register of the bank's
own beside its ``dout1`` pins, whose clock gate (``enable`` the registered one-hot bank select, test enable
``scan_en``) opens only in the cycle after that bank was read. A copy of the bank select, registered at the same edge
on the free-running clock and reset to zero, drives the 8:1 one-hot mux over the eight bank registers, and the mux's
output is written into the four-deep word queue at the next edge. The half cycle after the falling edge then carries
only the access and a few micrometres of wire, and the mux and the wire across the macro rows get a full cycle. With a
read issued in cycle ``c``, the request loads at edge ``c+1``, the bank's port clock passes edge ``c+2``, the bank
register takes the read data at edge ``c+3`` and the queue at edge ``c+4``, the same four edges as a capture after the
mux. The credit loop of four cycles, the 105 cycles a symbol and the latency therefore stay as they are. A data bank's
read port is never selected in two consecutive cycles, because the reads alternate between the antennas' banks, so
a bank register is at least a cycle clear of the bank's next read.

Interpolator
------------

A block is the run of ``k`` data symbols held between two estimates, with ``1 <= k <= 16``. Held symbol ``n`` (from
1 to ``k``) of the block, at data tone ``d`` and antenna ``a``, is equalized with

.. code-block:: text

    wn = round_4(n * R(k + 1))                           12-bit fraction, 4096 is 1.0
    H  = sat_16(H_prev + round_12(wn * (H_next - H_prev)) + c)

for I and Q alike. ``c`` is the running correction of that tone and antenna, read from the correction store C, and
reads as zero where the written-this-block vector has no mark. When a block is flushed without a new midamble, the
interpolation is left out and ``H = sat_16(H_prev + c)``.

The held tone ``Y'`` read from the data bank is first corrected by its slot's residual phasor, which gives ``Y''``
by the de-rotation formula.

Combiner
--------

For each data tone the two antennas are combined by maximal-ratio combining. All products are exact.

.. code-block:: text

    N = conj(H0) Y''0 + conj(H1) Y''1            complex, 34 bits
    P = |H0|^2 + |H1|^2                          unsigned, 33 bits

If ``P`` is zero, ``X`` and the weight are zero. Otherwise the reciprocal of ``P`` is formed in four steps.

#. ``e`` is the index of the most significant one of ``P`` (0 to 32). ``g = P >> (e - 15)`` if ``e >= 15``, else
   ``g = P << (15 - e)``, so that ``g`` lies in ``[2^15, 2^16)``.
#. ``r0 = T(g[14:9])`` from the 64-entry table ``T(k) = round(2^22 / (2 k + 129))``, which runs from 32514 down to
   16448.
#. ``t = (g * r0) >> 15`` and ``r1 = (r0 * (65536 - t)) >> 15``, one Newton-Raphson step. ``r1`` is ``2^15`` over
   ``g / 2^15``. Over every normalized ``g`` the model measures a worst error of 0.0088%, against 0.78% for the
   table seed alone.
#. The numerator is scaled like ``g``: ``N' = N >> (e - 15)`` if ``e >= 15``, else ``N << (15 - e)``, and then
   clamped to ``sat_20`` for I and Q.

Then

.. code-block:: text

    X   = sat_12(round_20(N' * r1))      I and Q
    csi = min(4095, P >> CSI_SHIFT)

Slicer and refiner
------------------

The slicer decides each equalized tone for the modulation in ``CONFIG.MOD``. With ``Kmod`` and ``Gmod`` from the
table below, for I (and for Q except with BPSK)

.. code-block:: text

    v = (X * Kmod) >> 10                 on a grid where the points are the odd integers times 1024
    h = 2 (v >> 11) + 1, clamped to [-(Lmod - 1), Lmod - 1]
    Xhat = h * Gmod                      the decided point, 1024 is 1.0

With BPSK the Q part of ``Xhat`` is zero.

.. list-table:: Slicer constants
   :header-rows: 1

   * - ``MOD``
     - Modulation
     - ``Lmod``
     - ``Kmod``
     - ``Gmod``
   * - 0
     - BPSK
     - 2
     - 1024
     - 1024
   * - 1
     - QPSK
     - 2
     - 1448
     - 724
   * - 2
     - 16-QAM
     - 4
     - 3238
     - 324
   * - 3
     - 64-QAM
     - 8
     - 6636
     - 158
   * - 4 to 7
     - 256-QAM
     - 16
     - 13351
     - 79

``Kmod`` is ``round(1024 sqrt(Es))`` and ``Gmod`` is ``round(1024 / sqrt(Es))``, with ``Es`` the mean energy of the
constellation on the odd-integer grid.

The refiner then updates the correction of both antennas of the tone for the next symbol of the block, by the
least-mean-squares rule

.. code-block:: text

    E  = Y''a - round_10(Ha * Xhat)                                   complex
    c' = sat_16(ca + round_k(E * conj(Xhat)))     with k = 10 + MU_SHIFT

``Ha`` is the interpolated estimate used for the tone and ``ca`` the correction that went into it (zero where
unmarked). ``c'`` is written to C and the tone's mark is set. Nothing is written for the last symbol of a block
(``n = k``), because no later symbol of the block would read it, and a late write could otherwise land after the
next block has cleared its marks and be taken for a valid correction there.

The written-this-block vector has one bit for each data tone and antenna (104 bits). It is cleared by ``rst_n`` and
at the start of every block, before the first held symbol is read.

Packets, blocks and flushes
---------------------------

After ``rst_n`` the block waits for a packet. A packet starts only at an antenna-tone with ``in_type`` training,
``in_tone`` -28 and ``in_ant`` 0. Every other tone is accepted and discarded, and sets ``STATUS.RESYNC``. After a
core reset in the middle of a training symbol, the rest of that symbol is discarded too, because its first tones
were lost, and the block waits for the next packet.

Inside a packet, symbols are counted by position, 112 accepted antenna-tones each. The symbol's type is taken from
``in_type`` at position 0. If ``in_tone`` or ``in_ant`` disagree with the position, ``STATUS.SEQUENCE`` is set and the
tone is processed as its position says. ``in_last`` is honoured only at position 111, and elsewhere sets
``STATUS.SEQUENCE`` and is ignored. Type 3 is taken as data.

.. list-table:: Symbol sequencing
   :header-rows: 1

   * - Symbol at position 0
     - Condition
     - Action
   * - Data
     - the held block holds fewer than M data symbols
     - held in the next slot
   * - Data
     - the held block already holds M data symbols (missing midamble)
     - the held block is flushed with ``H_prev`` alone, ``STATUS.MISSING`` is set, and this symbol starts a new
       block under the same ``H_prev``
   * - Midamble
     - any
     - new estimate, and the held block (if any) is interpolated between the two estimates
   * - Training
     - inside a packet (early training)
     - the held block is flushed with ``H_prev`` alone, ``STATUS.EARLY`` is set, and a new packet starts
   * - any
     - ``in_last`` at position 111
     - the packet ends after this symbol, and a held block is flushed with ``H_prev`` alone

After a missing midamble the count of data symbols since the last estimate keeps running, so the next midamble
sends no oscillator word. ``STATUS.EARLY`` is set for a training symbol inside a packet even when nothing is held.
A wrong ``in_tone`` or ``in_ant`` at position 0 also sets ``STATUS.SEQUENCE``. Only the type at position 0 counts,
and a type that changes later in the symbol is ignored without a flag.

The output carries exactly one equalized tone for each data tone received in a packet, in order of arrival.
``out_last`` marks the last tone of the last block of a packet, whether the packet ended with ``in_last`` or with an
early training symbol. A packet whose ``in_last`` falls on a midamble that closes a held block puts ``out_last`` on
that block's last tone. A packet that ends with nothing held (for example on a second midamble) gives no
``out_last``.

Configuration (``SPACING``, ``MOD``, ``MU_SHIFT``, ``CSI_SHIFT``) is taken from the register file at the start of each
packet and stays fixed until the packet's last block has drained.

Flow control
------------

``in_ready`` is driven from a register and is low

- while the core is in reset, including the cycle in which its synchronized reset ends,
- while no slot is free for the data symbol that is arriving,
- after position 0 of a midamble or a training symbol has been accepted, until the previous block has drained, so
  that the two halves of E and its ports are never shared. Because ``in_ready`` comes from a register, the symbol's
  type is only known once its first tone is in the input register, so that tone is accepted and held there while
  ``in_ready`` is low,
- while the hand-off queue between estimator and interpolator holds 16 entries less the tones in flight behind it.

None of these arises at a symbol boundary inside a packet whose midambles come every M data symbols, once the
previous packet has drained, while the demapper is ready and the FFT sends one antenna-tone per cycle, back to back
or with gaps. A block has drained when its last held word has been read from the data banks and its last estimate
from E.

``out_valid`` and ``osc_valid`` are low in reset. The output register is a two-entry skid buffer, so ``out_ready``
loads one register and a stall costs no tone.

Latency
-------

The frozen latency counts clock edges from the first cycle in which the first midamble antenna-tone is presented
(``in_valid`` high) to the edge at which the demapper accepts the first equalized tone of the held symbols, with the
FFT sending one antenna-tone per cycle and the demapper ready. The limit is 22 in both widths and at every spacing.

.. list-table:: Latency chain
   :header-rows: 1

   * - Register loaded
     - Edge
   * - Input register, tone -28 antenna 0
     - 0
   * - De-rotation with training sign, two multiply stages
     - 2
   * - Tone -27 antenna 1 accepted
     - 3
   * - Its de-rotation done
     - 5
   * - Smoothed estimate of tone -28 antenna 1, into the hand-off queue
     - 6
   * - Interpolation: difference, two multiply stages, sum with ``c``
     - 10
   * - Combining: two stages of ``conj(H) Y`` and ``|H|^2`` for antenna 1
     - 12
   * - Antenna sum
     - 13
   * - Reciprocal: normalize, table, Newton-Raphson in two stages
     - 17
   * - Two-stage scaling multiply
     - 19
   * - Rounding, weight and output skid register
     - 20
   * - Demapper accepts
     - 21

One edge is spare. The chain holds for any block of two or more symbols. A midamble that closes a block of a
single data symbol must wait for that symbol's residual phasor, which is ready about 33 positions into the
midamble, so the first output of such a block comes later. Blocks of M symbols never meet this. The first held symbol is sent in step with the arriving midamble, tone by tone, as each estimate
enters the hand-off queue together with ``H_prev``, which the estimator reads from E once per tone. Its held words and
their residual correction are fetched before the midamble arrives. From the second held symbol on, the interpolator
reads ``H_prev`` on port 1 and ``H_next`` on port 0 of E. The slicer and refiner follow the output register and are
not in the chain.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``presetn`` the register file (``pclk`` domain). Each asserts
asynchronously and is released through a two-flop synchronizer in its own domain. ``test_mode`` bypasses the
synchronizers.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Kept
   * - ``rst_n``
     - 2 cycles of ``clk`` (25 ns)
     - packet and block state, slot manager, phase tracker, queues, pipelines, written-this-block vector, pending
       status events, the core's side of both crossings, ``osc_word`` (to 0)
     - the register file, all SRAM contents
   * - ``presetn``
     - 2 cycles of ``pclk`` (40 ns)
     - ``CONFIG`` to its defaults, ``STATUS``, the register file's side of both crossings
     - the core and its active configuration

Every flop that must be cleared has an asynchronous reset, so the minimum length is set by the synchronizers alone.
After ``rst_n`` alone, the core fetches the register file's current configuration again before its first packet.
A packet that starts while ``presetn`` is low takes the defaults, and a packet keeps its configuration when
``presetn`` ends. Neither reset leaves a crossing waiting for an answer that will never come.

Floorplan
---------

The ten macros (479.78 x 397.5 um each, 1.91 mm2 in all) take most of the placed area, so the floorplan starts from
them. Utilization counts cells, taps and macros over the core, as the floorplan tool computes it. The first
synthesis gave 0.49 mm2 of standard cells once every flop is a scan flop, and 44% utilization then gives a core of
about 5.5 mm2. At 3:2 that is the core below.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 2,900.30
     - 1,942.08
     - 5.633
   * - Core
     - 2,880.06
     - 1,920.32
     - 5.531

The macros stand in two rows of five across the southern half, all in R0, so that the read port's data pins
(``dout1``, on the north face) look toward the logic. The upper row holds D0, D1, E, D4 and D5 from west to east and
the lower row D2, D3, C, D6 and D7, so that E and C sit at the centre under the interpolator and each antenna's
banks share one side. Each macro keeps a routing channel on every face, because its pins lie on all four faces
under an obstruction of met1 to met4: 82 um under the lower row, 85.5 um between the rows, 60 um between macros in a
row, and about 120 um to the west and east core edges. The rows span 2,640 um, and with their channels they fill
the southern 963 um of the core. The logic fills the northern band, about 957 um deep. The input stage and phase
tracker lie under the input pins, the estimator west of the centre, and the read mux, interpolator, combiner and
refiner at the centre above E, under the output pins. Soft placement blockages keep logic out of the channels, so
only pin buffers and repair cells land there. From release 1.3 each used SRAM read data pin also drives one sink
placed by script within 7 um of the pin and fixed before global placement, a capture register where one fits
between the well taps and otherwise a ``buf_2`` with the register behind it, since the macro's read data edge is
slow (section SRAM timing).

Every macro is placed by script, found by its master name, from the table below (lower-left corner in die
coordinates).

.. csv-table:: Macro placement
   :file: floorplan_macros.csv
   :header-rows: 1

The wide interfaces lie on the north edge, which faces the baseband spine, in the spine's order from west to east:
the FFT stream, the demapper stream and the oscillator word, each bus LSB first. APB, clocks, reset and scan are
on the west edge (99 pins). Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps and met5
horizontal straps, and over the macros only met5 straps run, joined to each macro's met4 supply ring. The supply
pins are the met5 straps. Static drop must stay within 3% of the supply on each rail, with 5 mW for each macro.

Spare cells and decap
---------------------

The block carries spare cells for a metal-only change after release, about 1% of its logic cells. They come in
clusters of eight: two ``inv_2``, one ``buf_2``, two ``nand2_2``, one ``nor2_2``, one ``mux2_2`` and one scan flop
``sdfxtp_1``, each cluster with its own ``conb_1`` whose low output ties every spare input. Twelve clusters stand at
the mouths of the SRAM channels, six above the upper macro row and six in the channel between the rows, where the
buses to the macros leave the channels. These lie too far from any clock leaf for a flop, so they hold a ``buf_4``
in its place. The others stand at the centres of the 150 um tiles that hold the most logic cells. The cluster count is the logic cell count at global placement divided by 100 and by eight, rounded up.
Spares are placed after global placement and legalized with the logic, and a do-not-touch flag keeps repair from
sizing or removing them. The spare flops' clocks are tied until the clock tree stands, so the tree is not stretched
to reach them, and then each joins the leaf of the ``clk`` tree whose nearest register lies closest. Spares join no scan chain. Every spare is
named ``spare_cNN_KIND_N`` (for example ``spare_c07_nand_2``), and its tie cell ``spare_cNN_tie``.

After detailed routing and the timing ECO, every free run of three sites or more is filled with the kit's decap
cells (``decap_12`` down to ``decap_3``, largest first), and the remaining one- and two-site gaps with plain fill.
Decap cells draw only the li1 plate and the met1 rails, so they change no routing. A placement change after release
removes decap cells where it needs sites.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Use
   * - ``clk``
     - 12.5 ns (80 MHz)
     - 40 ns
     - core and SRAMs
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - APB register file, asynchronous to ``clk``

Both clocks enter on the west edge and drive balanced trees. Read data leave a macro after the falling edge, have
half a cycle to reach their capture registers and are lost some time after the port's next selected rising edge (the
valid time, section SRAM timing). Each SRAM clock pin therefore arrives before the capture registers of its read
data, and those registers clock no later than the pin plus the valid time, less their hold and 0.05 ns, at
ss_100C_1v60 and ff_n40C_1v95. Since the read access takes more than the half cycle, the registers clock as late
inside that window as the layout can hold: 1.1 to 1.3 ns after the pin at ff and 3.2 to 3.7 ns at ss. At ss that is
still short of the read (section SRAM timing). Crossings between ``clk`` and ``pclk`` go through request and acknowledge handshakes in the
register file, each through a two-flop synchronizer, with the data held stable while a request is open.

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns in every mode. ``func`` has ``scan_en`` and ``test_mode``
at 0, and ``shift`` has both at 1. Every flop is a scan flop, on eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. No chain mixes ``clk`` and ``pclk``, so no lockup latch is needed. Every clock gate has its
test enable on ``scan_en``, so that it is open in ``shift`` and every flop and SRAM port sees every shift clock.

Clock gating
~~~~~~~~~~~~

Release 1.2 gates the clock wherever a register or an SRAM port does not load, at the same 80 MHz, and release 1.3
adds the gates of the data banks' read registers. There are three kinds of gate, all the kit's ``sdlclkp`` with its test enable on ``scan_en``.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Enable
     - Made by
   * - The 26 unit gates of release 1.1 (APB snapshot, combiner, CORDIC, data buffer capture, interpolator, phase
       tracker loop, refiner)
     - as before
     - ``lugworm_clock_gate`` in the RTL
   * - One gate for each data bank's read register, 8 in all, from release 1.3
     - the registered bank select
     - ``lugworm_clock_gate`` in the RTL
   * - One gate for each SRAM port, 20 in all, in ``lugworm_sram``
     - the port's select, ``p0_en`` for ``clk0`` and ``p1_en`` for ``clk1``
     - ``lugworm_clock_gate`` in the RTL, placed by the SRAM clock step
   * - Register gates, one for each set of at least eight register bits that load on the same enable
     - the registers' load enable
     - synthesis, which turns the enable's multiplexer into a gate

An unselected SRAM port gets no clock edge, so its read data stay as its last selected cycle left them: the word
read, or unknown after a write on port 0. The design reads a port's data only in the cycle after a selected read,
so it never reads held data. A run of the project's own replaces the macro wrapper by a model that makes the read
data unknown in every other cycle, so that a read in any other cycle fails the bench. A gate's enable is latched while
the clock is low, so each enable must meet the gate's setup before the rising edge, which the constraints time as a
clock gating check.

The wide pipeline registers of the midamble estimator and the phase tracker load only when their stage's valid bit
says that new data arrive, so that synthesis gates them too. The estimator's ``word`` is the exception. Its lower
eleven bits are limited from its upper bits as registered one edge earlier, so it settles over two edges. It loads
on ``scaled_valid`` or ``word_done``, never on its valid bit alone. Gated on the valid bit alone, an estimate of +100
after a word held at -32,768 would leave as 0.

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin is driven by its own gate, which stands beside the pin, so that the gate drives one pin and a
few micrometres of wire. From release 1.3 the macro's corner views reach 0.3 ns of clock slew (section SRAM timing),
and the gate's slew at the pin is also reported by the project's SRAM slew check beside the other inputs. The gates'
clock inputs hang on the branch buffers in the channel west of each macro column, and each branch is hung on the
register tree where its pins, through their gates, arrive at least 0.9 ns before their capture registers at both
ss_100C_1v60 and ff_n40C_1v95 (the flow's ``SRAM_PIN_LEAD``). The capture registers are grouped by the macro pins they
read and by place, and each group hangs on the tree through a delay chosen from a list of the kit's delay and clock
buffers and chains of up to five of them, the latest that keeps the group inside the window of every pin it reads at
both corners: no later than the pin plus the read data's valid time at the pin's slew and load, derated by the
constraints' 0.9, less the register's hold and 0.4 ns, which leaves room for what routing adds to the capture
branches (``SRAM_VALID_MARGIN``). The latest capture inside the window is taken because it helps the read path's
setup. The step stops where a group fits no window, and its last
check stops the flow where any capture register clocks later than its window allows.

The SRAM clocks keep the 50% duty cycle of ``clk``. Two pulse shapers in each branch, which would lengthen the low
phase at the cost of the high one, were tried and not built. The first, prototyped for release 1.4, ended the high
phase a delay after the rising edge; at ss no split of the 12.5 ns period gives the macro both its minimum phases
with 10% on each (run records Shaped SRAM clock prototype and SRAM read at ss: the course of release 1.4). The
second, tried for release 1.5 on a trial of the routed layout, delays the rising edge; on the single-phase minimums
its window closes at 6.66% of margin, and with both phases short in every cycle no split of 12.5 ns reads right at
ss at all (run records Window of the rise-delaying SRAM clock shaper, SRAM joint phase search at ss and SRAM read at
ss: the third course of release 1.5).

Clock pins of registers are held to 150 ps of slew at tt_025C_1v80. The routing ECO reads the routed layout at that
corner in a session of its own and grows the driver of any clock net with a register pin over 135 ps by one size.

The enable of each gate has a driver of its own beside the gate. It is never the net that drives the macro's ``csb``
pin, which must stay within the SRAM input slew limit with its buffer beside the pin, and whose load a second branch
to the gate would raise.

Register tree
~~~~~~~~~~~~~

The register tree is built from buffers and inverters. A tree of one buffer family costs about 0.9 ns more insertion
delay at the slow corner for the same skew (run record Trace of the register tree's insertion delay).

SRAM timing
-----------

Every path through the ten macros is timed on figures measured in SPICE of ``sky130_sram_1kbyte_1rw1r_32x256_8``
with the kit's device models at the three sign-off corners, in place of the kit's one typical view. The committed
table of measured figures (``char/sram_timing.csv``) and the kit's view give one Liberty view per corner, written at
build time into the build's SRAM view folder, which synthesis, placement, the tree, repair, the SRAM clock step,
sign-off and the hand-off views read by role. The benches, the netlists and what they leave out are described in the
characterization folder's README.

From release 1.6 the read rows come from the macro as its layout draws it, the drawn netlist. It is the netlist
extracted from the kit's layout, in which the periphery and all its routing (clock buffers, decoders and word line
drivers, replica bit line and sense enable, precharge, column multiplexer, sense amplifiers and the ``dout`` route)
are flat with resistance and capacitance and the array is the kit's cells on RC ladders measured on strips of the
array, with the macro's supply nets and every transistor's source contact put in as drawn. Release 1.4's table left
those out and tied them to ideal supplies (review R52). The drawn netlist still leaves out the coupling between the
array's lines (counted as to ground), the word lines' poly and contact resistance and any difference between the
cells' layout and the kit's schematic, so every figure of the table is an estimate and the constraints keep their
10% derate on the macro's delays. No row is scaled from another corner. Setup and hold come from the macro's input
registers and their clock buffer alone (the periphery netlist), as in release 1.3.

.. list-table:: SRAM timing by corner (release 1.6's table; clock slew 0.02 to 0.3 ns, ``dout`` load 2 to 28 fF)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Release 1.4 (extracted netlist)
   * - Read access from the falling edge (ns)
     - 9.69 to 12.60
     - 6.09 to 8.68
     - 6.26 to 6.78
     - 7.85 to 9.15, 4.80 to 5.79, 3.98 to 4.17
   * - ``dout`` rising slew (ns)
     - 1.33 to 3.64
     - 2.76 to 2.91
     - 2.35 to 2.43
     - 1.39 to 2.33, 1.32 to 1.65, 1.06 to 1.28
   * - Valid time after the next selected rising edge (ns)
     - 9.94 to 11.88
     - 7.24 to 8.32
     - 5.63 to 6.43
     - 5.15 to 6.57, 3.03 to 3.61, 2.14 to 2.39
   * - Input setup (ns)
     - -0.40 to -0.19
     - -0.27 to -0.12
     - -0.20 to -0.09
     - the same
   * - Input hold (ns)
     - 0.21 to 0.43
     - 0.13 to 0.29
     - 0.10 to 0.21
     - the same
   * - Clock high / low at least (ns)
     - 4.99 / 10.06
     - 4.33 / 6.61
     - 3.35 / 5.01
     - 3.05 / 8.41, 2.02 / 4.89, 1.45 / 3.39

No corner reads within the 6.25 ns low phase on the drawn netlist, so the reads were simulated at a 30 ns period at ss,
22 ns at tt and 18 ns at ff. Access is taken from the falling edge and the valid time from the rising edge, so the
period enters neither figure. The pulse widths were searched at 0.155 ns of clock slew only and stand for every clock
slew; at tt and ff the low phases are bracketed within 0.11 ns and the high phases within 0.8 ns, and the table takes
the passing widths (run record SRAM read on the drawn netlist).

Read data rise only after the falling edge and fall only after the next selected rising edge, when the precharge
rejoins the sense amplifier to the bit lines, so the views carry a ``falling_edge`` arc with rising tables and a
``rising_edge`` arc with falling tables, whose delay is the valid time (review R28). The views keep the kit's pin
capacitance, power and leakage at every corner. Each input carries 0.09 ns as its slew limit (section SRAM input
slew) and each clock pin the largest clock slew of the table. The views carry no library default slew limit, and the
read data pins are held to the constraints' 0.75 ns, which their own edge exceeds at every corner whatever the load.

80 MHz at ss is a listed miss of the memory release, final after three courses (run record SRAM read at ss: the
third course of release 1.5), and on the drawn netlist 80 MHz at tt is one too. With the other phase long the macro
as drawn needs a low phase of 10.06 ns at ss and 6.61 ns at tt, more than the 50% clock gives its pins, and with
release 1.5's margin basis it needs a 50% clock of 21.12 ns at ss, 13.88 ns at tt and 10.54 ns at ff (run record
SRAM read on the drawn netlist). With both phases short in every cycle it needs more: on the extracted netlist no
split of 12.5 ns read right at ss, so no shaping of the SRAM clock can serve. The views carry the single-phase
minimums, which hold where the other phase is long. At ss port 1 also loses every read that turns all 32 bits from 1
to 0, because the NMOS column multiplexer precharges the sense amplifier's inputs only to about 1.0 V while its latch
holds the last value. In the runs so far such reads were lost only while port 0 read the same row in the same cycle,
and the block never puts both ports of a macro on one row in a cycle in which port 1 reads (below), so this loss does
not concern it. The macro's read ends after the capture registers' clock edge at every corner (12.56, 8.65 and
6.75 ns after the falling edge on port 0), so the read data paths miss setup at ss, tt and ff. The capture registers
clock as late as their own paths allow; clocked later, those paths miss by as much (run record Release 1.6). The read
setup at all three corners and the pulse width at ss and tt stay on the pending list with their figures (README).
Every other path meets setup and hold at all three corners, and the read data's long valid time gives their hold
several nanoseconds.

One row on both ports
~~~~~~~~~~~~~~~~~~~~~

The macro decodes address bits 7 to 1 into one of its 128 word lines, with the same decoder on both ports, and
address bit 0 selects one side of its 2:1 column multiplexer (the kit's netlist of the macro). Words ``2r`` and
``2r + 1`` therefore share row ``r``. No macro of the block has port 0 selected on the row that port 1 reads in the
same cycle, whether port 0 reads or writes. The wrapper asserts this in every simulation of the RTL and names the
macro where it fails (run record One row on both ports of the SRAM macros).

In a data bank, port 0 writes the slot being filled and port 1 reads a held slot. A slot takes the addresses
``52 slot`` to ``52 slot + 51`` of its antenna, an even base and an even length, so it owns 26 whole rows (address
bits 9 to 1) that no other slot shares. A slot is held only after its last word has been written, and it is filled
again only after it was freed, so the two ports are always on different slots.

E holds the half in address bit 7 and the antenna-tone position in bits 6 to 0. In a midamble the estimator reads
``H_prev`` on port 1 from the half written last and writes ``H_next`` on port 0 into the other one. For the later
symbols of a block the interpolator reads ``H_prev`` on port 1 and ``H_next`` on port 0 at one position, from the
block's two halves. The interpolator sends no request while the estimator is busy, and a midamble or training
symbol is taken in only after the previous block has drained, so the two users never share E in one cycle and the
two ports of E always differ in bit 7.

C holds the correction of data tone ``d`` and antenna ``a`` at address ``2 d + a``, so row ``d`` holds both antennas
of one tone. The refiner writes ``c'`` of tone ``d`` once the tone has left the combiner, and so after port 1 has read
``c`` of both antennas of that tone. A read in the same cycle is therefore of a later tone. The reads can run ahead of
the writes only by the beats between them (the fetch's four words of credit, the interpolator's and combiner's
stages and the refiner's ring), about 30 beats, while a tone comes round again only 104 beats later, in the next
symbol. In the simulations of the testbench the read led the write of the same cycle by 18 to 30 beats.

SRAM input slew
---------------

The kit's Liberty of the macro gives setup and hold only for input slews up to 0.04 ns, which no cell of the kit can drive,
while the constraints hold every net to 0.75 ns. The address, data, mask, select and write enable inputs of every
SRAM (``addr0``, ``addr1``, ``din0``, ``wmask0``, ``csb0``, ``csb1``, ``web0``) are therefore held to 0.1 ns at
both corners and in both modes. That is the slew that a strong buffer placed beside the pin gives at the slow
corner.

The load on such a buffer is the pin's 6.89 fF from the macro's Liberty and about 20 um of wire. At 0.215 fF/um,
met3's figure and the highest of met1 to met4 in the platform's wire model, the wire adds 4.3 fF, so the load is
11.2 fF. We take the slowest input edge that the constraints allow, 0.75 ns, and read the ss_100C_1v60 tables.

.. list-table:: Output slew at 11.2 fF with a 0.75 ns input edge, ss_100C_1v60
   :header-rows: 1

   * - Cell
     - Input capacitance (fF)
     - Rising (ps)
     - Falling (ps)
   * - ``buf_4``
     - 2.4
     - 88
     - 69
   * - ``buf_8``
     - 6.9
     - 67
     - 55
   * - ``buf_16``
     - 13.3
     - 64
     - 55

We take ``buf_8``. At this load ``buf_16`` is only 3 ps faster, at twice the input capacitance and area, so its
own driver sees a slower edge. The 67 ps of ``buf_8`` is rounded up to 0.1 ns. A ``buf_8`` reaches 0.1 ns only at
26.8 fF, so the limit leaves about 15 fF, some 70 um of met3, for a longer wire beside the pin and for the maximum
RC of extraction. Release 1.2's repair aimed at the limit itself and ended at 0.097 ns. From release 1.3 the corner
views of the macro carry 0.09 ns on each of those pins, so that every repair step aims 10% inside the limit, and
sign-off's electrical check reads the same 0.09 ns from the views. The project's own SRAM slew check keeps the
limit of 0.1 ns.

Size
----

The first synthesis gave about 47,500 cells against the 37,000 first planned. The planned size is corrected to the
synthesized one, unit by unit, below. The estimator, interpolator and refiner carry the multipliers and the deep
hand-off and beat queues, while control and the register file came out far smaller than first estimated.

.. list-table:: Planned size by unit
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized
   * - Input and phase tracker
     - 7,000
     - 8,015
   * - Midamble estimator and frequency
     - 6,500
     - 10,400
   * - Data buffer control and read mux
     - 2,500
     - 2,808
   * - Interpolator
     - 4,000
     - 7,502
   * - Combiner
     - 9,000
     - 9,058
   * - Refiner
     - 4,000
     - 8,839
   * - Control
     - 1,500
     - 151
   * - APB register file and crossings
     - 2,500
     - 219
   * - Top
     - 0
     - 71
   * - Total
     - 37,000
     - 47,063

``LANES`` stays at 1. Two lanes would need two reads of ``H_prev``, ``H_next`` and ``c`` and two writes of ``c`` in
each cycle, while E and C move one word per port per cycle, so with ten macros they would halve nothing.
