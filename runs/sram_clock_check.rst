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
