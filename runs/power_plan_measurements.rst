Measurements for the power plan
===============================

Three runs gave the figures of the power plan for the next release that the run record Power baseline of release
1.1 does not hold. Each read existing results and changed no design, layout or view.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Script
     - Result
   * - S1, SRAM port selects
     - run H's final netlist, the typical Liberty, ``constraints/func.sdc`` and the activity of runs P1 to P3
     - ``scripts/power/sram_select.tcl`` in OpenSTA, once per run
     - the share of cycles with each chip select low, for 20 ports
   * - U1, ungated registers
     - run H's final netlist and the instance power of runs P1 to P3
     - ``scripts/power/ungated_registers.py``, with the power report's netlist reader and classes
     - ungated registers by unit and name, with or without a load enable, and the leaf drivers' power shared
       among their sinks
   * - T1, clock network power
     - the clock tree stage databases of run F, of run F's placement with a mixed cell list and of run D, from
       the run record Trace of the register tree's insertion delay
     - ``scripts/clock_trace/tree_power.tcl`` in the router, typical Liberty, ``constraints/func.sdc``, placement
       estimates
     - the clock group of the timer's power report and the tree's cells by family

Results
-------

.. list-table:: S1, share of cycles selected (both ports of a macro alike, within 0.001)
   :header-rows: 1

   * - Macros
     - P1
     - P2
     - P3
   * - D0 to D2, D4 to D6
     - 0.041
     - 0.002
     - 0.111
   * - D3, D7
     - 0.026
     - 0.002
     - 0.071
   * - C
     - 0.280
     - 0.002
     - 0.752
   * - E
     - 0.300
     - 0.002
     - 0.804

With the kit's 9.589 pJ on each edge, the unselected cycles' clock edges come to 27.99 mW in P1, 30.62 mW in P2 and
23.43 mW in P3, and the selected cycles' to 2.70, 0.06 and 7.26 mW. The timer reports the duty to three places.

.. list-table:: U1, ungated registers (mW)
   :header-rows: 1

   * - Registers
     - Count
     - P1
     - P2
     - P3
   * - With a load enable
     - 3,914
     - 13.22
     - 12.98
     - 13.65
   * - Without, midamble estimator
     - 457
     - 1.71
     - 1.51
     - 2.05
   * - Without, phase tracker
     - 328
     - 1.22
     - 1.07
     - 1.46
   * - Without, elsewhere
     - 176
     - 0.68
     - 0.66
     - 0.70
   * - Leaf drivers serving only registers: registers with an enable (3,223 sinks)
     - 
     - 4.53
     - 4.53
     - 4.53
   * - the same, registers without an enable (773 sinks)
     - 
     - 1.17
     - 1.17
     - 1.17
   * - the same, gated registers (4,849 sinks)
     - 
     - 1.36
     - 0.00
     - 3.66

A register counts as having a load enable where synthesis named its cell ``$_DFFE_`` or ``$_SDFFE_``. The
registers with an enable form 283 groups by name.

.. list-table:: T1, clock network at the tree stage (mW, placement estimates, default data activity)
   :header-rows: 1

   * - Database
     - Clock group
     - Tree cells
   * - Run F
     - 17.50
     - 900 ``buf``, 33 ``clkbuf``
   * - Run F's placement, mixed cell list
     - 16.88
     - 302 ``buf``, 398 ``clkbuf``, 180 ``inv``, 69 ``clkinv``
   * - Run D
     - 16.77
     - 479 ``buf``, 66 ``clkbuf``, 522 ``inv``, 146 ``clkinv``, 35 ``clkinvlp``

The tree cells are those whose names the tree builder and the SRAM clock step give. Only the difference between the
first two rows is used in the plan, since the default activity of the gates' enables sets the absolute level.

Checks of the scripts
---------------------

Each was seen to fail. ``sram_select.tcl`` first matched no pin (``FAIL 0 SRAM chip selects found, expected 20``),
then refused a pin whose activity did not come from the activity file, until it accepted the timer's ``saif``
origin. ``ungated_registers.py`` stopped on a truncated instance table (``FAIL ungated registers: ... is not in run
P2``). ``tree_power.tcl`` stopped without its database (``FAIL TREE_DB is not set``), and on the flow's own
constraints of the tree stage, which name the slow library for the driving cells.
