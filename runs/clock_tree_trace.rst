Trace of the register tree's insertion delay
============================================

Sign-off's mean ``clk`` arrival at ss_100C_1v60 rose from 2.38 ns in run D to 3.34 ns in run F, and the tree
builder's own report at the clock tree stage from 2.30 to 2.36 ns to 3.32 to 3.42 ns. We traced it on copies of both
placements. Nothing in the released design, flow or views was changed.

Cause
-----

On run F's placement the tree builder built the whole ``clk`` tree from one cell family, ``buf_1`` to ``buf_16``,
with no inverters. Its log says so, gives matching clock paths at sign-off as the reason, and estimates that the
single family adds 37% to the tree's latency. On run D's placement, and on those of ``378cb14`` and ``de57fe5``, it
mixed buffers and inverters of five families. A buffer stage on run F's latest branch costs 0.28 to 0.43 ns, where
the inverter stages of run D's cost 0.12 to 0.25 ns. Run F's branch has 10 cells against 13 and still arrives 1.0 ns
later.

The choice alone moves the tree by about 0.9 ns on either placement. We gave the tree builder a mixed cell list on
run F's placement and got 2.40 to 2.48 ns. With buffers only on run D's placement, we got 3.18 to 3.28 ns. The
earlier trial with clock buffers only (``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``) is again a single family
without inverters, so it gave the same late tree.

The spare cells do not cause the choice. Taking the 60 spare flops out of run F's placement brings the mixed tree
back. So does taking out the 144 spare inverters, the 84 spare buffers or the 72 NOR gates, none of which stands
near a register. Taking out the NAND gates, the muxes or all 648 spare and tie cells leaves the single family. The
choice therefore turns on small changes anywhere in the placement. The log gives no measure behind it, and we did
not find one.

Rebuilt commit by commit on 8 threads, the step comes with ``f9594a1`` (SRAM input slew limit at 0.1 ns) and not
with ``de57fe5``. The two were committed together. ``de57fe5`` moved the registers by 3 um on average and gave a
mixed tree of 2.42 to 2.47 ns. ``f9594a1`` changed only the limit on the SRAM inputs in the run-time timing view,
with the same synthesized netlist. The flow's repair and timing-driven placement read that view, and the placement
came out different throughout (registers moved 331 um on average). The builder chose the single family on that
placement, and run F's tree is the same to the picosecond. The earlier figure of 2.31 to 2.39 ns for the build
before ``de57fe5`` was not reproduced. On 8 threads that commit gives 2.36 to 2.42 ns.

Builds
------

Run D's placement was rebuilt from synthesis in ``build/D/full`` at ``d25f89d``, the commit whose records name run D
(it changed only ``runs/`` from its parent ``0036c4b``). Its tree matches run D's records (2.30 to 2.36 ns in the
tree builder's report, latest register at 2.596 ns, SRAM pins by 3.050 ns and capture registers from 3.400 ns). The
commit before ``de57fe5`` (``378cb14``), ``de57fe5`` itself and ``f9594a1`` were rebuilt the same way in
``build/E/full``, ``build/S/full`` and ``build/T/full``. Run F's placement is a copy of run H's build (``1_*`` to
``4_*``, logs, stamps, run-time views and synthesis), which rebuilt run F's design byte for byte, in
``build/F/full``. Every rebuild ran on 8 threads from synthesis to the clock tree stage. The synthesized netlist is
the same for ``378cb14``, ``de57fe5``, ``f9594a1`` and run F.

.. list-table:: The tree builder's report at the clock tree stage, slow corner
   :header-rows: 1

   * - Build
     - Latency (ns)
     - Families
     - Buffers
     - Leaf buffers
     - Depth
     - Tree wire (um)
   * - Run D, ``d25f89d``
     - 2.302 to 2.359
     - mixed
     - 1,202
     - 936
     - 10 to 13
     - 171,768
   * - ``378cb14``, before the spare flop change
     - 2.359 to 2.425
     - mixed
     - 1,160
     - 838
     - 10 to 13
     - 190,815
   * - ``de57fe5``, spare flops beside registers
     - 2.421 to 2.471
     - mixed
     - 954
     - 685
     - 10 to 13
     - 182,854
   * - ``f9594a1``, SRAM input slew at 0.1 ns
     - 3.322 to 3.417
     - ``buf`` only
     - 886
     - 662
     - 10 to 11
     - 172,117
   * - Run F (copy of run H)
     - 3.322 to 3.417
     - ``buf`` only
     - 886
     - 662
     - 10 to 11
     - 172,117

In every build the tree builder saw 9,660 sinks and aimed its leaves at 162.8 ps of slew with at most 64 pins, from
its own defaults, since the flow sets no cluster size, diameter or buffer distance. The ``pclk`` tree came out later
too (1.11 to 1.13 ns in run D, 1.34 ns in run F).

The latest branch
-----------------

Both branches were read with ``scripts/clock_trace/tree.tcl`` on ``4_cts.odb`` with placement estimates
(``estimate_parasitics -placement``), the slow corner alone and the constraints' 5% late derate. Both end at
registers outside the capture groups, which are clocked late on purpose. Cell delay is from the cell's input to its
output, wire delay from the output to the next pin, reach the distance from driver to that pin, and net the net's
half perimeter. Arrival is at the next pin. The port's line includes the constraints' driving cell.

.. list-table:: Run D, to ``u_phase_tracker.u_cordic.x[0]``
   :header-rows: 1

   * - Cell
     - Type
     - Cell (ns)
     - Wire (ns)
     - Reach (um)
     - Net (um)
     - Fanout
     - Arrival (ns)
   * - port ``clk``
     -
     -
     - 0.139
     - 13
     - 13
     - 1
     - 0.139
   * - ``clkbuf_0_clk``
     - inv_16
     - 0.176
     - 0.016
     - 726
     - 726
     - 1
     - 0.331
   * - ``clkbuf_1_0_0_clk``
     - clkinv_16
     - 0.201
     - 0.013
     - 634
     - 634
     - 1
     - 0.545
   * - ``clkbuf_2_0_0_clk``
     - inv_16
     - 0.153
     - 0.003
     - 41
     - 129
     - 4
     - 0.701
   * - ``clkbuf_3_1_0_clk``
     - clkinv_16
     - 0.159
     - 0.008
     - 423
     - 423
     - 1
     - 0.867
   * - ``clkbuf_4_1_0_clk``
     - inv_16
     - 0.153
     - 0.006
     - 393
     - 804
     - 4
     - 1.027
   * - ``clkbuf_5_6_0_clk``
     - clkinvlp_2
     - 0.246
     - 0.000
     - 14
     - 16
     - 2
     - 1.274
   * - ``clkbuf_6_2__f_clk``
     - clkbuf_4
     - 0.287
     - 0.000
     - 13
     - 13
     - 1
     - 1.560
   * - ``clkbuf_leaf_10_clk``
     - buf_2
     - 0.183
     - 0.000
     - 6
     - 6
     - 1
     - 1.743
   * - ``u_phase_tracker.u_cordic.u_datapath_gate``
     - sdlclkp_2
     - 0.333
     - 0.000
     - 7
     - 7
     - 1
     - 2.077
   * - ``clkbuf_0__000646_``
     - inv_4
     - 0.120
     - 0.001
     - 61
     - 61
     - 1
     - 2.198
   * - ``clkbuf_2_0_0__000646_``
     - clkinv_8
     - 0.131
     - 0.001
     - 17
     - 148
     - 3
     - 2.331
   * - ``clkbuf_3_0__f__000646_``
     - inv_6
     - 0.126
     - 0.002
     - 49
     - 95
     - 2
     - 2.458
   * - ``clkbuf_leaf_0__000646_``
     - clkinv_8
     - 0.136
     - 0.002
     - 62
     - 144
     - 14
     - 2.596

.. list-table:: Run F, to ``u_combiner.numerator_i0[8]``
   :header-rows: 1

   * - Cell
     - Type
     - Cell (ns)
     - Wire (ns)
     - Reach (um)
     - Net (um)
     - Fanout
     - Arrival (ns)
   * - port ``clk``
     -
     -
     - 0.068
     - 12
     - 12
     - 1
     - 0.068
   * - ``clkbuf_0_clk``
     - buf_16
     - 0.305
     - 0.009
     - 559
     - 559
     - 1
     - 0.381
   * - ``clkbuf_1_0_0_clk``
     - buf_16
     - 0.369
     - 0.010
     - 628
     - 628
     - 1
     - 0.761
   * - ``clkbuf_2_0_0_clk``
     - buf_16
     - 0.419
     - 0.005
     - 204
     - 792
     - 4
     - 1.184
   * - ``clkbuf_3_1__f_clk``
     - buf_8
     - 0.284
     - 0.001
     - 52
     - 52
     - 1
     - 1.469
   * - ``clkbuf_leaf_1_clk``
     - buf_16
     - 0.326
     - 0.003
     - 149
     - 707
     - 4
     - 1.798
   * - ``clkbuf_leaf_3_clk``
     - buf_12
     - 0.430
     - 0.006
     - 448
     - 599
     - 13
     - 2.235
   * - ``clkbuf_leaf_4_clk``
     - buf_8
     - 0.316
     - 0.001
     - 77
     - 182
     - 2
     - 2.552
   * - ``u_combiner.u_hold_gate``
     - sdlclkp_4
     - 0.353
     - 0.000
     - 16
     - 16
     - 1
     - 2.905
   * - ``clkbuf_0__000642_``
     - buf_12
     - 0.350
     - 0.004
     - 125
     - 518
     - 8
     - 3.259
   * - ``clkbuf_leaf_2__000642_``
     - buf_6
     - 0.338
     - 0.001
     - 36
     - 90
     - 13
     - 3.598

Run D's branch spends 2.40 ns in 13 cells and 0.19 ns in wire. Run F's spends 3.49 ns in 10 cells and 0.11 ns in
wire. Both branches pass a clock gate, whose gated tree the builder balances against the rest. The wire is short in
both, and the first nets from the port are of the same length (726 and 634 um against 559 and 628 um).

.. list-table:: Both trees at the clock tree stage, same script
   :header-rows: 1

   * - Figure
     - Run D
     - Run F
   * - Registers outside the capture groups, mean and latest arrival (ns)
     - 2.457 and 2.596
     - 3.524 and 3.598
   * - Latest capture register (ns)
     - 3.680
     - 4.752
   * - Tree cells: buffers, inverters, clock buffers
     - 464 ``buf``, 697 ``inv``/``clkinv``/``clkinvlp``, 81 ``clkbuf``
     - 886 ``buf``, 53 ``clkbuf``
   * - Clock gates and capture delay cells
     - 25 and 17
     - 25 and 20
   * - Levels below the port (net levels)
     - 15
     - 12
   * - Nets that drive registers, and registers per such net
     - 946, 10.2
     - 687, 14.1
   * - Tree wire, sum of net half perimeters (um)
     - 143,775
     - 146,097

The ``clkbuf`` cells of run F are the SRAM clock step's hubs, pin buffers and capture group buffers. In run D's
tree, 38 of the 81 (21 ``clkbuf_16`` and 17 ``clkbuf_8``) belong to that step, and the rest come from the tree
builder.

What the spare change could have touched
----------------------------------------

``scripts/clock_trace/placement.tcl`` lists each ``3_place.odb``, and ``scripts/clock_trace/moved.py`` compares two
lists.

.. list-table:: Placed designs before the tree
   :header-rows: 1

   * - Check
     - Finding
   * - Sink set
     - The same 4,861 clock pins on the ``clk`` root before the tree in runs D and F and the three commits, the rest
       behind the 25 clock gates. The tree builder counted 9,660 sinks in every build, and the SRAM step took the
       20 SRAM pins off the tree in every build. The spare flops' clocks stay tied until global route, so they are
       not sinks.
   * - Macro and register split
     - The same in every build, since the SRAM pins come off before the tree.
   * - Root position
     - ``clk`` at (1.00, 1,363.06) um in every build.
   * - Placement blockages
     - 14 in every build. The spare clusters add none.
   * - Registers moved by ``de57fe5``
     - 7,526 of 9,732 moved in legalization, 3.1 um on average, 2 by more than 20 um, 22.1 um at most.
   * - Registers moved by ``f9594a1``
     - 9,729 of 9,732, 331 um on average, a different placement.
   * - Tree wire
     - 171,768 to 190,815 um in the builds above, with no step at the change of family.

Trials on run F's placement
---------------------------

Each trial rebuilt the tree alone on the copy of ``3_place.odb``, with the flow's own steps before it
(``scripts/clock_trace/tree_trial.tcl``). The latency is the tree builder's report. The last column is the mean
register arrival measured after the tree with placement estimates and the late derate.

.. list-table:: Tree trials
   :header-rows: 1

   * - Placement
     - Change
     - Families
     - Latency (ns)
     - Mean arrival (ns)
   * - Run F
     - none
     - ``buf`` only
     - 3.322 to 3.417
     - 3.513
   * - Run F
     - 60 spare flops taken out
     - mixed
     - 2.437 to 2.515
     - 2.592
   * - Run F
     - 144 spare inverters taken out
     - mixed
     - 2.437 to 2.513
     - 2.591
   * - Run F
     - 84 spare buffers taken out
     - mixed
     - 2.437 to 2.512
     - 2.591
   * - Run F
     - 72 spare NOR gates taken out
     - mixed
     - 2.437 to 2.513
     - 2.591
   * - Run F
     - 144 spare NAND gates taken out
     - ``buf`` only
     - 3.314 to 3.419
     - 3.509
   * - Run F
     - 72 spare muxes taken out
     - ``buf`` only
     - 3.311 to 3.424
     - 3.513
   * - Run F
     - all 648 spare and tie cells taken out
     - ``buf`` only
     - 3.299 to 3.370
     - 3.498
   * - Run F
     - cell list of run D's tree (``buf``, ``clkbuf``, ``inv``, ``clkinv``)
     - mixed
     - 2.396 to 2.476
     - 2.540
   * - Run F
     - ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` only
     - ``clkbuf`` only
     - 3.299 to 3.418
     - 3.503
   * - Run D
     - none
     - mixed
     - 2.302 to 2.359
     - 2.449
   * - Run D
     - ``buf_1`` to ``buf_16`` only
     - ``buf`` only
     - 3.177 to 3.281
     - 3.384
   * - Run D
     - cell list as above
     - mixed
     - 2.190 to 2.240
     - 2.319

The mixed cell list was also taken through the whole clock tree stage on a copy of run F's placement
(``build/Fmix/full``), with the SRAM step and repair. The SRAM pins then arrive by 3.242 ns and the capture
registers from 3.471 ns at the slow corner (4.101 and 4.412 ns in run F). Setup slack at that stage reads 0.70 ns
against run F's 0.98 ns, and hold 0.10 ns in both. Part of run F's setup gain over run D therefore came with the
later tree.

Commands
--------

Each placement was rebuilt in a clone at its commit, with ``build`` linked to its folder. The trace scripts ran in
the router (``ROUTER`` of the tools' make include), as the flow's layout scripts do.

.. code-block:: text

   make BUILD=build/full NUM_CORES=8 cts
   make -o build/Fmix/full/results/sky130hd/lugworm/base/3_place.odb BUILD=build/Fmix/full NUM_CORES=4 \
       CTS_BUF_LIST="<cell list>" cts
   TREE_DB=build/F/full/results/sky130hd/lugworm/base/4_cts.odb TREE_SDC=.../4_cts.sdc \
       LIB_FILES="<ss_100C_1v60 cells> <SRAM view>" RC_SCRIPT=$FLOW_HOME/platforms/sky130hd/setRC.tcl \
       $ROUTER -no_splash -exit scripts/clock_trace/tree.tcl
   PLACED_DB=.../3_place.odb PLACEMENT_LIST=build/explore/place_F.txt \
       $ROUTER -no_splash -exit scripts/clock_trace/placement.tcl
   python3 scripts/clock_trace/moved.py build/explore/place_S.txt build/explore/place_F.txt
   scripts/clock_trace/trials.sh build/F/full no_flop scripts/clock_trace/remove_spares.tcl flop ""
   scripts/clock_trace/trials.sh build/F/full list_mixed "" "" "-buf_list {<cell list>}"
   PROJECT=<clone at d25f89d> scripts/clock_trace/trials.sh build/D/full list_buf "" "" \
       "-buf_list {<buf_1 to buf_16>}"

``remove_spares.tcl`` fails when no spare cell matches its kind, as it did once on a kind that does not exist.

What was not checked
--------------------

We did not find what the tree builder weighs when it chooses a single family, so we cannot say which placements will
get it. The mixed tree on run F's placement was taken through the clock tree stage only. It was not routed or judged
by sign-off. Its setup and hold figures are the flow's estimates. The figures above are all from placement
estimates, not extraction. Paths through the SRAMs rest on their typical-only view and are estimates.

