Measurements for the power plan
===============================

Seven runs gave the figures of the power plan for the next release that the run record Power baseline of release
1.1 does not hold. Each read existing results or made its own netlist in the build folder, and changed no design,
layout or view. Runs D1 to D4 replace the enable duty that the plan first assumed.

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
   * - D1, duty of inferred gates (failed)
     - the RTL synthesized with a clock gate on every load enable (``tools/duty_synth.tcl``), the power testbench
       on the workloads of runs P1 to P3
     - ``scripts/power/duty/duty.mk``, target ``duty-activity``
     - no valid activity, since the netlist did not pass the testbench's comparison
   * - D2, hold select duty (B)
     - run H's final netlist and the activity of runs P1 to P3
     - ``scripts/power/duty/hold_duty.py``
     - the share of cycles in which each register with a load enable loads, by register group
   * - D3, valid bit duty (C)
     - the same
     - ``scripts/power/duty/valid_duty.py``
     - the share of cycles in which each estimator and tracker pipeline's valid bit is set
   * - D4, leaf shares and savings
     - run U1's inputs and the tables of D2 and D3
     - ``scripts/power/duty/leaf_shares.py``
     - registers and leaf drivers by class, and the power that gating removes at the measured duty

D2 to D4 ran as one command, with the power report's folder and the final layout of run H:

.. code-block:: text

    make -f Makefile -f scripts/power/duty/duty.mk BUILD=build/duty NUM_CORES=3 \
        DUTY_BASELINE=<run H's power report folder> DUTY_BASELINE_LAYOUT=<run H's results folder> duty-report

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

D1, inferred gates
~~~~~~~~~~~~~~~~~~

The direct way to the duty of new gates is to let synthesis put them in and to simulate the result. With the
constraints, synthesis gave only one gate, for 13 bits, and left 1,697 bits ungated with an enable that it found
late or untimed. Without them and at a 40 ns period it put 296 gates on 4,078 bits (265 on the free clocks with
3,647 registers, 31 behind the RTL's own gates), with 231 bits left in sets too small to gate. The simulation of
that netlist never passed the testbench's comparison. With the kit's flop models the block took all 40,656 tones of
P1 and sent none, and with our own models of every flop and clock gate it stalled after 1,920 tones. A clock buffer
between the clock port and the flops, as the tree would place, stalled it at the same tone. The flow's own
synthesized netlist of release 1.1, which has no inferred gates, gave wrong output tones with our models of the
flops with reset (``output 0 is ... tone -27, expected ... tone -28``), while run H's final netlist passes the same
testbench. The fault therefore lies in our simulation of synthesized netlists, or in both netlists alike, and not in
the inferred gates alone. We did not find it in the time given, and the duty came from run H's activity instead
(D2).

D2, registers with a load enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run H's netlist the hold multiplexer of 2,803 of the 3,914 registers with an enable is an AND-OR cell with the
register's output in one product term (mostly ``a22o``). The other input of that term is the hold select, so the
register loads in the cycles in which it is low, and its T1 in the SAIF of runs P1 to P3 gives the duty. The other
1,111 registers hold through inverting cells (``o21ai``, ``o22ai`` and others), whose select was not read. In P2
every group shows 0.002, which is the reset and configuration before the idle window.

.. list-table:: D2, share of cycles in which the registers load, weighted by registers
   :header-rows: 1

   * - Unit
     - Groups
     - Registers read
     - P1
     - P2
     - P3
   * - Input
     - 4
     - 24
     - 0.330
     - 0.002
     - 0.886
   * - Combiner
     - 11
     - 49
     - 0.204
     - 0.205
     - 0.205
   * - Data buffer
     - 53
     - 501
     - 0.049
     - 0.002
     - 0.133
   * - Interpolator
     - 46
     - 628
     - 0.048
     - 0.006
     - 0.121
   * - Midamble estimator
     - 58
     - 1,072
     - 0.047
     - 0.002
     - 0.127
   * - Phase tracker
     - 35
     - 499
     - 0.009
     - 0.004
     - 0.020
   * - APB register file and control
     - 7
     - 30
     - 0.000
     - 0.002
     - 0.001
   * - All
     - 214
     - 2,803
     - 0.046
     - 0.007
     - 0.114

The largest groups are the queues of the data buffer (four of 32 registers, 0.075 in P1, 0.202 in P3), the
interpolator's hand-off queue (0.071, 0.189) and the written-this-block marks (102 registers, 0.0005, 0.0012). The
estimator's sums load with ``term_enable`` (0.020, 0.054), as D3 shows for that bit. The file ``hold.tsv`` of the
run lists all 214 groups.

D3, pipeline valid bits
~~~~~~~~~~~~~~~~~~~~~~~

Each of the 734 pipeline registers of candidate C was paired with the bit that would load it, read from the RTL. The
remaining 51 registers of the 785 are the pipelines' own valid bits, counters and pointers, which keep their clock.
The estimator's ``word`` loads on ``scaled_valid`` or ``word_done``, whose duties add.

.. list-table:: D3, share of cycles with the load enable set
   :header-rows: 1

   * - Pipeline registers
     - Count
     - Enable
     - P1
     - P2
     - P3
   * - Estimator, ``e_p1_addr`` and ``capture_word``
     - 40
     - ``tone_midamble``, ``read_pending``
     - 0.020
     - 0
     - 0.053
   * - Estimator, store write and pilot estimates
     - 75
     - ``emit``
     - 0.022
     - 0
     - 0.059
   * - Estimator, product operands and ``term``
     - 196
     - ``emit`` with ``window_frequency[2]``, ``product_enable``
     - 0.020
     - 0
     - 0.053
   * - Estimator, scaling and ``word``
     - 103
     - ``total_valid``, ``scaled_part_valid``, ``scaled_valid`` or ``word_done``
     - 0.0004 or less
     - 0
     - 0.001 or less
   * - Tracker, de-rotation stages
     - 195
     - ``tone_valid``, ``stage_valid``
     - 0.344
     - 0
     - 0.924
   * - Tracker, pilot correlation stages
     - 125
     - ``sequence_active``, ``operand_valid``, ``partial_valid``
     - 0.092
     - 0
     - 0.247

D4, leaf shares and savings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run U1 shared each leaf driver that serves only registers among all its registers, gated or not, so a leaf that
drives registers of B beside registers of C or others counted towards B. A new gate removes a leaf's clock edges
only where every sink of the leaf goes behind it, so D4 counts a leaf towards B or C only where all its sinks belong
to that candidate, and lists the others apart. A register of B whose hold select was not read takes the duty of
its group, and the 296 in groups with none read take the mean of all that were.

.. list-table:: D4, leaf drivers by their sinks (mW, the same in each run)
   :header-rows: 1

   * - Sinks
     - Leaves
     - Sinks
     - Power
   * - Registers of B only
     - 88
     - 1,881
     - 2.62
   * - Registers of C only
     - 16
     - 269
     - 0.40
   * - Registers of B and C only
     - 45
     - 1,049
     - 1.42
   * - B or C with other ungated registers, clock cells or both
     - 90
     - 1,733
     - 2.62
   * - SRAM clock pins
     - 20
     - 30
     - 0.67
   * - Gated registers
     - 435
     - 4,860
     - 1.38 (P1), 0 (P2), 3.69 (P3)

Of U1's 4.53 mW for the registers with an enable, 2.62 mW sits on leaves that serve them alone, and of the 1.17 mW
for the registers without, 0.40 mW. The 1.42 mW on leaves shared by B and C goes only where both are taken and the
registers come under one gate, so the plan counts it in the bound alone.

.. list-table:: D4, power removed at the measured duty (mW)
   :header-rows: 1

   * - Share
     - P1
     - P2
     - P3
   * - B, 3,914 registers
     - 12.64
     - 12.90
     - 11.94
   * - B, leaves of its own
     - 2.56
     - 2.61
     - 2.46
   * - C, 734 registers
     - 2.41
     - 2.39
     - 2.22
   * - C, leaves of its own
     - 0.34
     - 0.40
     - 0.23

A register's power is scaled by the share of cycles in which its gate would be closed. For B that is nearly all
of it, since a register that holds draws power only at its clock pin. The registers of C reload in every cycle
today, so part of their power is data that changes while their pipeline is empty, and the scaling takes all of it
as clock power.

Checks of the scripts
---------------------

Each was seen to fail. ``sram_select.tcl`` first matched no pin (``FAIL 0 SRAM chip selects found, expected 20``),
then refused a pin whose activity did not come from the activity file, until it accepted the timer's ``saif``
origin. ``ungated_registers.py`` stopped on a truncated instance table (``FAIL ungated registers: ... is not in run
P2``). ``tree_power.tcl`` stopped without its database (``FAIL TREE_DB is not set``), and on the flow's own
constraints of the tree stage, which name the slow library for the driving cells.

The duty scripts were also seen to fail. ``valid_duty.py`` first passed a SAIF cut to 20 MB, because the block's
nets come before the cells, and then refused it (``FAIL valid duty: ... the file ends inside a block, so it is cut
short``). ``enable_duty.py`` stopped on run H's netlist (``FAIL enable duty: the netlist has no inferred clock
gate``), ``hold_duty.py`` on a netlist that was not the simulated one (``FAIL hold duty: ... has no net
_24320_``), and ``leaf_shares.py`` on a pipeline register renamed in the valid table (``FAIL leaf shares: pipeline
register u_phase_tracker.product_final is not in the netlist``). D1's activity script stops on a run that does not
pass the comparison (``POWER RUN FAIL (run limit of 400000 cycles reached at input line 1920, output tone 0 of
17680)``).
