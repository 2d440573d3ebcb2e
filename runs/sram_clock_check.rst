SRAM clock step: valid time check on a late capture register
============================================================

Review finding R28 asks the SRAM clock step to fail where a capture register clocks later than its macro's clock pin
by more than the time for which the macro's read data stay valid after a selected rising edge, less the register's
hold and 0.05 ns. The check is in ``flow/sram_valid.tcl``, which the step runs last. At the slow and the fast corner
it takes every macro clock pin and every register that the pin's port's ``dout`` reaches. The valid time is read
from the corner view's ``rising_edge`` arc at the pin's slew and each bit's load, and the earliest bit counts. Each
register's hold is its library hold from the same session. Arrivals are midway between early and late, as in the
rest of the step. A failure stops the step with FLW-0950, and a check that cannot run (no scene, no arc, no hold)
stops it with FLW-0951.

We ran it once on a copy of release 1.2's database after the tree (``4_cts.odb`` of run L), which was only read,
with the corner views written from the generator's test table. That table is not a measurement. It repeats the
kit's typical figures at every corner, and the kit has no valid time, so its access time (0.34 to 0.49 ns) stands
in for it. The figures below therefore show that the check works, not how release 1.2 stands. The command was::

    make late-capture-fault BUILD=build/relL_fixture LATE_CAPTURE_DB=build/relL_cts/4_cts.odb

The script checks the database as built, then puts four ``clkdlybuf4s50_2`` in front of the clock pin of one
capture register of the estimate store's port 1 (``u_interpolator.capture_prev[0]``), and checks again. It passes
only if the second check fails with that register as its worst.

.. list-table:: Port 1 of the estimate store (``u_interpolator.u_sram_e``), test table's stand-in valid time
   :header-rows: 1

   * - Database
     - Corner
     - Valid time (ns)
     - Tightest capture register after the pin (ns)
     - Spare (ns)
   * - as built
     - slow
     - 0.345
     - 0.839
     - -0.397
   * - as built
     - fast
     - 0.345
     - 0.279
     - 0.060
   * - late register planted
     - slow
     - 0.345
     - 4.266
     - -3.767
   * - late register planted
     - fast
     - 0.345
     - 1.548
     - -1.207

The last lines of the run::

    [ERROR FLW-0950] 7 SRAM clock pins lead a capture register by more than the read data's valid time less its
    hold and 0.05 ns; worst u_data_buffer.u_sram_d4.u_macro/clk1 at slow: valid 0.347 ns, tightest capture
    register u_data_buffer.captured[20]$_DFF_P_/CLK 1.055 ns after the pin, -0.596 ns to spare
    check as built: failed: FLW-0950
    planted: four clkdlybuf4s50_2 before u_interpolator.capture_prev[0]$_DFF_P_/CLK
    [ERROR FLW-0950] 7 SRAM clock pins lead a capture register by more than the read data's valid time less its
    hold and 0.05 ns; worst u_interpolator.u_sram_e.u_macro/clk1 at slow: valid 0.345 ns, tightest capture
    register u_interpolator.capture_prev[0]$_DFF_P_/CLK 4.266 ns after the pin, -3.767 ns to spare
    check with the late register: failed: FLW-0950
    PASS the valid time check refuses the late capture register

With the stand-in valid time the database as built already fails at the slow corner on seven pins: port 1 of the
data banks d0, d1, d4, d5 and d6, and both ports of the estimate store. Bank d4 also fails at the fast corner by
0.010 ns. The planted register turns the estimate store's port 1 from 0.060 ns to spare into 1.207 ns short at the
fast corner. Whether release 1.2's layout passes is for the measured table to say. Note that the design review
found that no data bank is selected on two rising edges in a row, so the banks cannot lose data this way, yet the
check holds them to the same rule as the estimate store, as sign-off's hold on the new arc will.

The check also ran inside the flow. This checkout's flow, built from synthesis to the tree on the same test table's
views (``make cts SRAM_TIMING_TABLE=tests/sram_views/fixture.csv``), stopped in the SRAM clock step with::

    [ERROR FLW-0950] 9 SRAM clock pins lead a capture register by more than the read data's valid time less its
    hold and 0.05 ns; worst u_data_buffer.u_sram_d4.u_macro/clk1 at slow: valid 0.347 ns, tightest capture
    register u_data_buffer.captured[5]$_DFF_P_/CLK 0.944 ns after the pin, -0.488 ns to spare

The check's arrivals are estimates from placement and midway between early and late, so it is looser than
sign-off's hold on the same arc, which takes the late capture clock, the early macro clock, the 10% SRAM derate and
extracted wires. Sign-off's timing of release 1.2's final layout on the same views read that hold 0.550 ns short at
ss on ``u_interpolator.capture_prev[3]``, where this check read the estimate store's port 1 0.397 ns short on the
database after the tree.

Capture registers inside the read window
----------------------------------------

The SRAM clock step used to hang each column's branch so that every macro pin arrived no later than the earliest
capture register, with 0.02 ns to spare, and put every capture register behind the same two delay cells. The check
above then only stopped the flow. The step now places the capture registers of each macro clock pin inside a window
at both corners, from 0.02 ns after the pin to the read data's valid time after the pin, less the register's hold
and 0.05 ns. The valid time is read from the corner view's ``rising_edge`` arc, as the check reads it, so the step
holds no figure of the table.

The capture registers are split into groups of at most eight by clock net, by place and by the macro clock pins
whose read data they take, so that the estimate store's two ports and the correction store each get groups of
their own. The eight data banks share one set of capture registers, so each of their groups must fit the windows of
all eight read ports at once. Each group's clock buffer hangs on the tree through one of the delays in
``SRAM_CAPTURE_DELAYS`` (none, ``clkbuf_2``, the ``clkdlybuf4s`` cells and pairs of them, fourteen in all). The
step measures every delay on every group, then hangs the branches with every group on each delay in turn, latest
first, and takes for each group the latest delay that fits. Where no pass fits, each branch tries the tree nets
near its own with three sizes of tap, and groups that miss once their cells are legal try every delay again in
place. FLW-0953 reports each macro clock pin's lag at both corners against its window. Where a group still fits no
delay, the step stops with FLW-0950 and names every macro clock pin that the group reads, with its window's width
at both corners. The check of the first section still runs last.

Two smaller changes came with it. Both rows' ``clk1`` buffers of a column now hang on the buffer between the rows.
With the upper one on the hub, the lower row's ``clk1`` arrived 0.43 ns after the upper row's at the slow corner,
more than the data banks' shared registers could span. It now arrives 0.14 ns before it. The check that no pin
arrives after its capture registers (FLW-0945) now compares each pin with its own registers only.

Test table
~~~~~~~~~~

We ran the tree stage of this checkout on the test table's views::

    make cts SRAM_TIMING_TABLE=tests/sram_views/fixture.csv NUM_CORES=2

The step stopped with::

    [ERROR FLW-0950] no capture delay or hub net puts the capture registers inside the window of 8 SRAM clock pins,
    10 groups missing by up to 0.046 ns: u_data_buffer.u_sram_d0.u_macro/clk1 (0.475 ns wide at slow, 0.353 ns
    wide at fast); ...

The table gives each read port's window and the lags that the step left, from its FLW-0953 lines. A window's width
is the valid time less the largest hold and 0.07 ns, so it does not depend on the tree. The lags run from 0.02 ns
to the width plus 0.02 ns when they fit.

.. list-table:: Windows and lags on the test table's views (ns)
   :header-rows: 1

   * - Clock pin
     - Width, ss
     - Width, ff
     - Lag, ss
     - Lag, ff
     - Delays
     - Fits
   * - ``u_sram_d0/clk1``
     - 0.475
     - 0.353
     - 0.302 to 0.390
     - 0.011 to 0.046
     - ``clkdlybuf4s50_2+clkbuf_2``
     - no, 0.009 early at ff
   * - ``u_sram_d1/clk1``
     - 0.438
     - 0.317
     - 0.310 to 0.397
     - 0.039 to 0.073
     - same
     - yes
   * - ``u_sram_d2/clk1``
     - 0.436
     - 0.316
     - 0.443 to 0.531
     - 0.085 to 0.120
     - same
     - no, 0.074 late at ss
   * - ``u_sram_d3/clk1``
     - 0.438
     - 0.317
     - 0.444 to 0.532
     - 0.110 to 0.144
     - same
     - no, 0.073 late at ss
   * - ``u_sram_d4/clk1``
     - 0.436
     - 0.315
     - 0.270 to 0.358
     - 0.037 to 0.071
     - same
     - yes
   * - ``u_sram_d5/clk1``
     - 0.484
     - 0.363
     - 0.256 to 0.344
     - -0.001 to 0.034
     - same
     - no, 0.021 early at ff
   * - ``u_sram_d6/clk1``
     - 0.443
     - 0.322
     - 0.411 to 0.499
     - 0.111 to 0.146
     - same
     - no, 0.035 late at ss
   * - ``u_sram_d7/clk1``
     - 0.440
     - 0.318
     - 0.397 to 0.485
     - 0.073 to 0.108
     - same
     - no, 0.025 late at ss
   * - ``u_sram_c/clk1``
     - 0.454
     - 0.335
     - 0.309 to 0.470
     - 0.056 to 0.108
     - ``clkdlybuf4s50_2`` with ``clkbuf_2`` or ``clkdlybuf4s15_2``
     - yes
   * - ``u_sram_e/clk0``
     - 0.451
     - 0.337
     - 0.295 to 0.468
     - 0.058 to 0.153
     - three, from ``clkdlybuf4s25_2+clkbuf_2`` to ``clkdlybuf4s50_1``
     - yes
   * - ``u_sram_e/clk1``
     - 0.459
     - 0.350
     - 0.344 to 0.493
     - 0.050 to 0.102
     - ``clkdlybuf4s50_2`` with ``clkdlybuf4s15_2`` or ``clkdlybuf4s25_2``
     - yes

The estimate and correction stores fit. The data banks do not, and d1 and d4 miss only because their registers
are the others'. The eight read ports lie 0.19 ns apart at the slow corner and 0.11 ns at the fast one, across
four branches. Their shared registers would have to move later at the fast corner and earlier at the slow one.
Both the branches and the delay cells stretch by about 2.4 to 3 times from the fast corner to the slow one, so
no choice moves them that way. The test table repeats the kit's typical access time as the valid time at
every corner, so its window is no wider at the slow corner than at the fast one, which a measured valid time is
not expected to be. The test table's window is a stand-in, and this run shows the step's search and its stop, not
how the design stands.

To see the step close, we ran it once more in a copy of the build folder whose corner views came from a copy of
the test table with every ss valid time doubled, a what-if and not a measurement. The step fitted every group
after one round of branch moves, with the data banks on ``clkdlybuf4s50_2+clkdlybuf4s25_2``. Every read port's
registers lay inside its window with at least 0.017 ns to spare at the lower end and 0.020 ns at the upper end.
The valid time check passed with 0.019 ns least spare (``u_sram_e/clk0`` at ss), and the tree stage went on
through repair to ``4_cts.odb``.

The tree stage with the step took six minutes on the test table's views, with two threads beside the other run.

Open
~~~~

The measured table decides whether the data banks fit. If it does not, the next cause to remove is the spread of
the eight read ports across four branches. Sign-off's hold on the ``rising_edge`` arc was not run on either
layout, and neither run went past the tree stage.
