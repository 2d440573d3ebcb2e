Lugworm-CE release 1.7
======================

Release 1.7 keeps a packet on one configuration across ``presetn``. The register file's reset held the core's
configuration fetch until ``presetn`` ended, so a packet that started during the reset ran with the previous
packet's configuration, and the late answer could change the configuration in the middle of a packet. Now the core
answers its own fetch with the defaults while the register file is in reset, and takes an answer only during the
packet's training symbol. The RTL change needed a new layout from synthesis on, closed on release 1.6's SRAM views.
Pins, outline, modes and every other function are release 1.6's.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - While the register file is in reset, the core drops its request and answers every fetch with the defaults
     - ``rtl/lugworm_apb_regs.sv``
     - a packet that starts during ``presetn`` takes the defaults, and no answer comes after ``presetn`` ends
   * - An answer is taken only from the training's first tone until the packet's next symbol
     - ``rtl/lugworm_control.sv``
     - a late answer, from any cause, never changes a running packet's configuration
   * - Own test of the three cases, each against a reference run with ``presetn`` held high
     - ``tests/config_fetch``, ``make config-fetch`` (in ``make test``)
     - all three failed on release 1.6's RTL and pass on this release's
   * - The scan trace takes ``bufinv`` as an inverting repeater, as the stitch does
     - ``scripts/checks/scan_chains.tcl``
     - the shift passes through all eight chains of the new layout
   * - The layout rebuilt from synthesis on
     - the build
     - the same listed misses, each smaller; every other path meets setup and hold
   * - Specification and interface: the outcome across ``presetn``, the M = 4 offset limit from the model's own run,
       ``in_ready`` at symbol boundaries, the window in which a packet takes a ``CONFIG`` write, the status latency,
       ``pclk``, an APB access held through ``presetn``, ``osc_word`` at ``rst_n``, and the pilot rule stated as
       unchecked against 802.11bd
     - ``doc/plan.rst``, ``doc/interface.rst``, ``scripts/m4_offset_limit.py``
     - documents only
   * - Pending rows with this release's figures, and a row for sign-off's mutants check, whose no-mutant baseline
       fails on the locked testbench's reset run from a random start
     - ``tb/pending``
     - twelve pending items
   * - Views, layout pictures and sign-off record of the new layout
     - ``views/``, ``runs/``
     -

Figures
-------

Release 1.7's figures come from run R6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``98c7cd7``, ended SIGNOFF OPEN on the twelve pending items only, and run R7, ``signoff run --release`` at
``3408688`` on run R6's build, failed on them alone, with 29 passed (run record Release 1.7). Every figure on a path through a macro rests on the corner views and is an
estimate.

.. list-table:: Release 1.6 against release 1.7 (runs R3 and R6)
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Read setup at ss, tt, ff (listed)
     - -3.680, -2.153, -0.470 ns
     - -3.231, -1.893, -0.284 ns
   * - Pulse width at the macro pins at ss, tt (listed); ff
     - -4.151, -0.567 ns; +1.069 ns
     - -3.633, -0.285 ns; +1.256 ns
   * - Setup on every other path at ss
     - +1.206 ns
     - +1.389 ns
   * - Hold at ss, tt, ff
     - +0.468, +0.212, +0.107 ns
     - +0.470, +0.204, +0.108 ns
   * - Power on the bench's workload (macros)
     - 79.64 mW (52.81)
     - 79.98 mW (52.81)
   * - Synthesized cells, buffers and ties aside; registers
     - 43,359; 9,964
     - 43,523; 9,967
   * - Latency; cycles a held symbol
     - 21; 105
     - 21; 105
   * - Static drop at the strap ends, VDD and VSS
     - 0.266%, 0.268%
     - 0.265%, 0.268%

``make power-report`` on run R6's layout (runs V4 to V6, ``runs/power_table_1_7.rst``) gives 80.20, 59.47 and
114.98 mW on the bench's workload, the idle stream and back to back, and ``make acceptance`` found no 512x32 view
or instance and a latency of 21 cycles at every spacing (``runs/acceptance.rst``). DRC and LVS are clean, the
abstract equals release 1.2's, and coverage is 100% of lines and branches. Sign-off's
mutants check judged no mutant, since its no-mutant baseline fails on the locked testbench's reset run (pending).

What is known to be missing or unchecked
----------------------------------------

- The block is not signed off: read setup at ss, tt and ff, the pulse width at ss and tt, and the read data slew at
  every corner stay pending as misses of the memory release.
- The data symbols' pilot rule is the OFDM PHY's and is unchecked against the NGV-Data field of IEEE Std
  802.11bd-2022, whose text is not on this machine. If that field rotates its pilots as the VHT data field does,
  the tracker's phase estimate is wrong on real signals, while the RTL, the model and the tests agree.
- A packet whose fetch is still crossing when ``presetn`` falls takes either the fetched value or the defaults; no
  test places ``presetn`` inside that window.
- Sign-off's mutants check is pending. The locked testbench's reset run judges the outputs before a randomly
  started reset synchronizer has let the core's reset act, and the RTL's own assertions are not disabled in reset.
- Carried from release 1.6: the drawn netlist leaves out the bit line coupling and the array cells' own contacts,
  the tt and ff phases are bracketed, and sign-off's models check was not run.
