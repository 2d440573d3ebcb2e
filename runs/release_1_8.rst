Release 1.8
===========

Release 1.8 takes the testbench's new handling of the first reset, which lets sign-off's mutants check judge the
design again, and adds a sentence on ``presetn`` to the interface's ``CONFIG`` window (run record CONFIG window just
after presetn). The RTL, constraints and layout scripts are release 1.7's, and run R9 rebuilt release 1.7's layout
file for file.

The first reset in the testbench
--------------------------------

Release 1.7's mutants check failed its no-mutant baseline on the testbench's reset run, which lowered ``rst_n``
before the first ``clk`` edge and judged the outputs 0.1 period later (run record Release 1.7). From a random start
the reset synchronizer's output can begin low, and the core's flops then take the reset only at the first ``clk``
edge. The testbench now judges the first reset of each run from the first ``clk`` edge with ``rst_n`` low, and turns
the design's assertions on when that reset ends. Every later reset is still judged from ``rst_n`` falling. The
project's copy of the testbench and its README were replaced with the new ones, and sign-off's lock check passes.

Run R8
------

Run R8 is ``signoff run signoff/lugworm.toml --only design,bench,mutants -j 8`` with its own output folder, on the
working tree of ``2e8812e`` with the new testbench and the mutants row still in the pending list. It took 3 minutes.

::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
            pass run/test=resets,seed=3,verilator+rand+reset+2: BENCH PASS
    FAIL  mutants      2 of 3 items passed, 182 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            fail pending/*: nothing fails under the pending row lugworm:mutants: remove the row
            note: survivor 14 (all): rtl/lugworm.sv:188: status_event is never reset
            note: survivor 90 (control): rtl/lugworm_refiner.sv:111: u_combiner.u_refiner.valid_model is never reset

The check passed both bars, and failed only because its pending row was still listed. The row was removed in
``c31833f``, which leaves eleven pending items. The survivors are those of every release since 1.1. Each shows only
after a reset with no clock edge inside it, which the testbench does not apply, and each has its own test in
``make mutant-tests`` (run record Own tests of mutants 14, 21 and 90).

Run R9
------

Run R9 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``c31833f`` into an empty build folder at
the pinned 14 threads, beside a copy of the lock. It took 59 minutes (3,518 s). Its final DEF, GDS and netlist have
the same SHA-1 as runs R5 and R6 (``b0232016b175``, ``69eca5fb855a``, ``89ba219dfca9``), the hand-off views' sizes and
SHA-256 equal ``views/release.txt``, and its ``--record`` wrote the committed ``runs/signoff.csv`` unchanged.

::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        16 of 16 items passed, 172 s
    OPEN  electrical   13 of 19 items passed, 237 s
    OPEN  slack        40 of 45 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1963 s
    SIGNOFF OPEN lugworm (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, levels, record

The two open groups fail only on the eleven pending items, with release 1.7's figures: setup in ``func`` at ss, tt
and ff (-3.231, -1.893 and -0.284 ns on the read data paths), the pulse width at ss and tt (-3.633 and -0.285 ns)
and the read data slew at every corner in both modes. Every other path meets setup (+1.389 ns at ss) and hold
(+0.470, +0.204 and +0.108 ns at ss, tt and ff). The mutants check caught 29 of 30 and 19 of 20, with survivors 14
and 90 as in run R8. Every own check of ``make signoff`` passed, the scan shift, the static drop at the strap ends
and the abstract comparison among them.

.. list-table:: Release 1.7 against release 1.8 (runs R6 and R9)
   :header-rows: 1

   * - Figure
     - R6
     - R9
   * - Verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 29 passed
   * - Pending items
     - twelve
     - eleven
   * - Mutants
     - not judged (pending)
     - 29 of 30, 19 of 20
   * - Read setup at ss, tt, ff (listed)
     - -3.231, -1.893, -0.284 ns
     - the same
   * - Hold at ss, tt, ff
     - +0.470, +0.204, +0.108 ns
     - the same
   * - Power (macros)
     - 79.98 mW (52.81)
     - the same

Run R10
-------

Run R10 is ``signoff run signoff/lugworm.toml -D build=build/full --release -j 8`` from a clean checkout of
``7c5112d`` (every release 1.8 document but this section committed) on run R9's build, with its own output folder,
beside a copy of the lock. It took 34 minutes (2,050 s).

::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    FAIL  electrical   13 of 19 items passed, 301 s
    FAIL  slack        40 of 45 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lugworm (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, levels

The release bars allow no open item, so the eleven pending items fail it with run R9's figures. Every other check
passed, ``lock``, ``rebuilt``, ``mutants`` and ``record`` among them. ``.ci/run`` on a clean clone of ``7c5112d``,
with an empty home folder and four cores, passed in 22 minutes.

What was not run
----------------

The RTL's own assertions still have no ``disable iff`` on
the core's reset, and the testbench holds them off until the first reset ends. The testbench's check of an output
tone with none expected could still judge random start values, as noted in release 1.7, though no seed has done so.
