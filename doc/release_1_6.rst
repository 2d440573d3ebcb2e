Lugworm-CE release 1.6
======================

Release 1.6 takes the SRAM views from the macro as its layout draws it. The netlist behind release 1.4's and 1.5's
views tied each transistor's source side and the macro's supply nets to ideal supplies, while the kit's layout draws
them with their resistance; with them in, release 1.5's margin case misread at tt at 80 MHz. The views are now
measured on the drawn netlist at ss, tt and ff, and the layout is closed again on them from synthesis on. The macro
as drawn misses an 80 MHz clock at ss and at tt, and its read ends after the capture registers' clock edge at every
corner, so those items are listed misses of the memory release. Function, pins, outline and modes are release 1.5's.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - The drawn netlist (supply nets with their resistance, every source contact) as the views' basis; read and pulse
       benches on it at every corner, side by side through shared slots
     - ``char/char.mk``, ``char/read/``, ``char/common/spice.py``, ``char/results/read_drawn_*.csv``,
       ``char/sram_timing.csv``
     - no corner reads within 6.25 ns; least low phase 10.06, 6.61 and 5.01 ns at ss, tt and ff
   * - The period of a 50% clock that the macro as drawn needs at each corner, each confirmed by one read
     - ``char/read/period.py``, ``char/results/period_drawn.csv``
     - 21.12 ns at ss, 13.88 ns at tt, 10.54 ns at ff
   * - A listing of the diffusion strips and contacts of every transistor cell in the kit's layout of the macro
     - ``char/extract/contacts.py``, ``make char-contacts``, ``char/results/contacts.csv``
     - every generated transistor cell draws one 0.17 um contact on each strip, up to 7 um wide
   * - The supply case split into the supply nets alone and the source contacts alone, one read each at tt
     - ``char/margin/split.py``, ``char/results/split_tt.csv``
     - the supply nets' resistance alone misreads at 80 MHz; the contacts alone read right
   * - The layout rebuilt from synthesis on the new views
     - the build
     - read setup misses at ss, tt and ff; every other path meets setup and hold at every corner
   * - The ECO times setup at the fast corner as well and carries the read setup there as a listed miss
     - ``flow/eco.tcl``
     - stops on any other setup miss at either corner
   * - The own pulse check lists tt beside ss
     - ``scripts/checks.mk``
     - short phases at tt are reported and fail nowhere else
   * - Pending rows for setup at tt and ff and the pulse width at tt; every row with this release's figures
     - ``tb/pending``
     -
   * - The short README and the release history
     - ``README.rst``, ``doc/release_history.rst``
     - README under 10,000 characters
   * - Specification, integration notes, design review (R52), run records
     - ``doc/``, ``runs/``
     - the macro as drawn and the periods it needs

Figures
-------

Release 1.6's figures come from run R3, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``dc85148`` into an empty build folder at the default thread count, and run R4, ``signoff run --release`` from a clean
checkout of ``c5cbe5d`` on run R3's build (run record Release 1.6). Every figure on a path through a macro rests on
the corner views and is an estimate.

.. list-table:: The macro as drawn against the block's 80 MHz clock (runs R3 and the characterization)
   :header-rows: 1

   * - Corner
     - Read ends after the falling edge
     - Least low phase
     - 50% clock the macro needs
     - Read setup
     - Pulse width at the pins
   * - ss_100C_1v60
     - 12.56 ns
     - 10.06 ns
     - 21.12 ns
     - -3.680 ns (listed)
     - -4.151 ns (listed)
   * - tt_025C_1v80
     - 8.65 ns
     - 6.61 ns
     - 13.88 ns
     - -2.153 ns (listed)
     - -0.567 ns (listed)
   * - ff_n40C_1v95
     - 6.75 ns
     - 5.01 ns
     - 10.54 ns
     - -0.470 ns (listed)
     - +1.069 ns

Every path that does not start at a macro meets setup (+1.206 ns at ss) and hold (+0.468, +0.212 and +0.107 ns at
ss, tt and ff). Power on the bench's workload is 79.64 mW, of which the macros take 52.81 mW; latency 21 cycles,
105 cycles a symbol, die and pins equal to release 1.2's abstract, DRC and LVS clean, coverage 100%, mutants 28 of 30
and 19 of 20.

What is known to be missing or unchecked
----------------------------------------

- The block is not signed off: read setup at ss, tt and ff, the pulse width at ss and tt, and the read data slew at
  every corner stay pending.
- The drawn netlist still leaves out the bit line pair's coupling (in the periods' margin) and the array cells'
  own contacts; the input setup and hold rows come from the input registers' netlist, not the drawn one.
- At tt and ff the low phases are bracketed within 0.11 ns and the high phases within 0.78 and 0.65 ns; the joint
  search ran only at ss on the extracted netlist.
- The split ran at tt only, with no phase search on either part.
- Sign-off's models check of the corner views was not run.
