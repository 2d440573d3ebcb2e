Lugworm-CE interface
====================

Lugworm-CE takes frequency-domain tones from the FFT on one valid/ready stream and gives equalized tones to the soft
demapper on another. A third output carries the oscillator correction word to the front end, and an APB slave holds
the configuration and status. The arithmetic behind the ports is given in the Lugworm-CE specification.

Ports
-----

All stream ports belong to ``clk``, and all APB ports to ``pclk``. A transfer takes place on a rising edge of
``clk`` at which both valid and ready are high.

.. list-table:: Clock, reset and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - 1 bypasses the reset synchronizers (scan), 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

.. list-table:: FFT stream
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``in_valid``
     - in
     - 1
     - an antenna-tone is presented
   * - ``in_ready``
     - out
     - 1
     - the block accepts it; driven from a register
   * - ``in_i``, ``in_q``
     - in
     - 12
     - tone value, signed
   * - ``in_ant``
     - in
     - 1
     - antenna, 0 or 1
   * - ``in_tone``
     - in
     - 6
     - tone index -28 to 28, signed, never 0
   * - ``in_type``
     - in
     - 2
     - 0 data, 1 midamble, 2 training, 3 reserved (taken as data)
   * - ``in_last``
     - in
     - 1
     - last antenna-tone of the packet

.. list-table:: Demapper stream
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``out_valid``
     - out
     - 1
     - an equalized tone is presented
   * - ``out_ready``
     - in
     - 1
     - the demapper accepts it
   * - ``out_i``, ``out_q``
     - out
     - 12
     - equalized tone, signed, 1024 is 1.0
   * - ``out_csi``
     - out
     - 12
     - channel-state weight, unsigned
   * - ``out_tone``
     - out
     - 6
     - tone index of the data tone, signed
   * - ``out_last``
     - out
     - 1
     - last tone of the last block of a packet

.. list-table:: Oscillator
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``osc_valid``
     - out
     - 1
     - one-cycle pulse with a new correction word
   * - ``osc_word``
     - out
     - 16
     - frequency change, signed, ``2^-16`` turn per symbol, from -2,048 to +2,047 and sign-extended; held
       between pulses

.. list-table:: APB
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``. It must run whenever ``clk`` runs.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB control
   * - ``paddr``
     - in
     - 8
     - byte address
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, valid in the access phase with ``pready`` high
   * - ``pready``
     - out
     - 1
     - high in the access phase, except while the register file is in reset
   * - ``pslverr``
     - out
     - 1
     - high with ``pready`` for an address that holds no register

Streams
-------

The FFT stream may present a tone in any cycle, with any gaps. ``in_valid`` must stay high and the tone unchanged
until it is accepted. ``in_ready`` may fall in any cycle, and its conditions are listed under flow control in the
specification. With the demapper ready and the FFT sending one antenna-tone per cycle, ``in_ready`` never falls at a
symbol boundary inside a packet whose midambles come every M data symbols, once the previous packet has drained.

The demapper stream presents one tone for each data tone of each packet, in the order the tones arrived. ``out_valid``
stays high and the outputs unchanged until ``out_ready`` accepts the tone. ``out_ready`` may be low for any number of
cycles, in any pattern. ``osc_valid`` is a single-cycle pulse and is not flow-controlled.

During ``rst_n`` and in the cycle in which the synchronized core reset is released, ``in_ready``, ``out_valid`` and
``osc_valid`` are low. A tone presented in the first cycle after that is accepted normally.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as 0 and ignore writes. An access to any other
address, or to an address that is not a multiple of 4, completes with ``pslverr`` high, returns 0 and changes
nothing. Every access completes in its first access phase, with no wait states, except while the register file is
in reset, when ``pready`` stays low. An access held through ``presetn`` completes once the register file leaves
reset, and a write then takes effect.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``CONFIG``
     - read, write
     - packet configuration, taken at the start of each packet
   * - 0x04
     - ``STATUS``
     - read, write 1 to clear
     - sticky event flags

.. list-table:: ``CONFIG`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 1:0
     - ``SPACING``
     - 0
     - data symbols between midambles: 0 gives M = 4, 1 gives 8, 2 and 3 give 16
   * - 6:4
     - ``MOD``
     - 4
     - slicer modulation: 0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM, 4 to 7 256-QAM
   * - 10:8
     - ``MU_SHIFT``
     - 2
     - refiner step ``2^-MU_SHIFT``
   * - 20:16
     - ``CSI_SHIFT``
     - 12
     - right shift of the combined power for ``out_csi``

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - Bit
     - Field
     - Set when
   * - 0
     - ``RESYNC``
     - a tone was discarded while no packet was open (after reset or between packets)
   * - 1
     - ``SEQUENCE``
     - ``in_tone`` or ``in_ant`` disagreed with the position in the symbol, or ``in_last`` came before position 111
   * - 2
     - ``MISSING``
     - a data symbol arrived in the place of a midamble, and the held block was flushed
   * - 3
     - ``EARLY``
     - a training symbol arrived inside a packet, and the held block was flushed

Where requests meet
-------------------

.. list-table:: Outcomes of simultaneous requests
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CONFIG`` written while a packet is in progress
     - the register changes at once and reads back the new value. The core keeps the configuration it took at the
       packet's start (next row) and takes the new one at the next packet.
   * - ``CONFIG`` written near the start of a packet
     - counted from the ``clk`` edge that accepts the packet's first tone, or from the edge at which ``in_ready``
       rises again where that tone waits for a block to drain, a write that completes up to 60 ns after that edge
       is taken by the packet, one that completes 85 ns or more after it is not, and one in between may or may not
       be taken. For a packet whose first tone is accepted less than 300 ns after ``rst_n`` ends, a write that
       completes before ``rst_n`` ends is taken, one that completes 200 ns or more after that tone is not, and one
       in between may or may not be taken. For a packet whose first tone is accepted less than 85 ns after
       ``presetn`` ends, a write that completes after ``presetn`` ends may or may not be taken.
   * - ``CONFIG`` written while ``rst_n`` is low
     - the write completes. The core fetches the value after its reset.
   * - Status event raised while ``STATUS`` is read
     - a read returns ``STATUS`` as it stood at the end of its setup phase. An event is there at most 110 ns after
       the ``clk`` edge that accepts the tone that raises it, and at most 260 ns after it when another event was
       raised by the same tone or less than 190 ns before, since events cross to ``pclk`` one handshake at a time.
   * - Status event in the same ``pclk`` cycle as a write of 1 to that bit
     - the bit stays set, since an event wins over the clear.
   * - Two events of the same kind before the register file sees the first
     - the bit is set once. Events are flags, not counts.
   * - ``presetn`` low at a packet's start or while a packet is in progress
     - a packet that starts while ``presetn`` is low takes the defaults, and a packet keeps its configuration when
       ``presetn`` ends. A packet whose fetch is still crossing when ``presetn`` falls takes either the value
       fetched or the defaults. Events that arrive during the reset are lost.
   * - ``rst_n`` low while an APB access is in progress
     - the access completes normally. Reads of ``CONFIG`` return the register file's value.
   * - Output stalled while a midamble arrives
     - ``in_ready`` falls once the hand-off queue nears full, and no estimate is lost.
   * - Training symbol while the last block still drains
     - ``in_ready`` stays low at its first tone until the block has drained.
