Hand-off timing against sign-off
================================

The sessions of ``make handoff`` that write the timing views read the worst functional setup slack at
ss_100C_1v60 as +0.336 ns and the worst hold slack at ff_n40C_1v95 as +0.094 ns. Sign-off reads +0.626 ns and
+0.107 ns on the same layout (run D's, in ``build/full``). We ran ``signoff run --only slack`` on that layout, kept
each endpoint's slack from both sides, and compared them path by path, with the same endpoint and the same
startpoint.

Cause
-----

The worst setup path is the same on both sides, ``u_midamble_estimator.next_i[3]`` to ``term[3][27]``. Its data path
was 10.18 ns in the hand-off session against 9.92 ns at sign-off, and every net on it carried 4 to 8% more
capacitance. The clock paths and the cells were the same.

.. code-block:: text

   hand-off   3     0.0155    0.5062    0.5662   10.8367 ^ _042731_/Y (sky130_fd_sc_hd__nor2b_1)
   sign-off   3    14.4153    0.4735    0.5361   10.9200 ^ _042731_/Y (sky130_fd_sc_hd__nor2b_1)
   hand-off                             0.0722   14.1128   clock reconvergence pessimism
   sign-off                             0.0955   14.3914   clock reconvergence pessimism
   hand-off                                       0.3363   slack (MET)
   sign-off                                       0.6257   slack (MET)

The parasitics were the cause. The hand-off views were extracted by the router, whose extraction is its own
engine, while sign-off extracts with OpenROAD from the final DEF, with the same rules file and with the kit's via
resistances, which the technology LEF leaves out. With the same rules, the router's slow-corner SPEF held
531.6 pF in all against OpenROAD's 495.9 pF (7.2% more), with less of it as coupling. Timed with sign-off's SPEF
and otherwise unchanged, the hand-off session read +0.625 ns on that path, and an OpenROAD extraction of the DEF
with the kit's via resistances gave a SPEF equal to sign-off's except for its date line.

Fix
---

``make handoff`` now extracts each corner's parasitics with OpenROAD from the final DEF, with the kit's contact
resistances (9.3, 4.5, 3.41, 3.41 and 0.38 ohms for mcon to via4), and writes each mode's constraints in OpenROAD
too. The timing views are still written by the router, from OpenROAD's SPEF, in one session for each mode and
corner, so the shift mode now has its own three views.

We also tried writing the views with OpenROAD. Its model lists the supply ports as signal inputs and has only one
delay for each arc, so a top would time hold on the late clock-to-output. At a small top (below) its input checks
were 0.14 ns optimistic, and we kept the router's model.

Results
-------

Worst slack in ns, from the sessions that write the views, before and after the fix, with sign-off on the same
layout. The last column is the same session with the mode's constraints as committed, driving cell included.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode, corner, check
     - Before
     - After
     - Sign-off
     - After, with driver
   * - func ss_100C_1v60 setup
     - +0.336
     - +0.625
     - +0.626
     - +0.625
   * - func ss_100C_1v60 hold
     - +0.481
     - +0.455
     - +0.473
     - +0.474
   * - func tt_025C_1v80 setup
     - +3.674
     - +3.603
     - +3.648
     - +3.649
   * - func tt_025C_1v80 hold
     - +0.199
     - +0.184
     - +0.219
     - +0.219
   * - func ff_n40C_1v95 setup
     - +4.340
     - +4.291
     - +4.318
     - +4.318
   * - func ff_n40C_1v95 hold
     - +0.094
     - +0.087
     - +0.107
     - +0.107
   * - shift ss_100C_1v60 setup
     - no view
     - +15.801
     - +15.878
     - +15.877
   * - shift ss_100C_1v60 hold
     - no view
     - +0.455
     - +0.473
     - +0.474
   * - shift tt_025C_1v80 setup
     - no view
     - +17.353
     - +17.398
     - +17.399
   * - shift tt_025C_1v80 hold
     - no view
     - +0.184
     - +0.219
     - +0.219
   * - shift ff_n40C_1v95 setup
     - no view
     - +18.041
     - +18.068
     - +18.068
   * - shift ff_n40C_1v95 hold
     - no view
     - +0.087
     - +0.107
     - +0.107

With the driving cell kept, every figure is within 1 ps of sign-off's. What remains is one modelling choice: the
views are written without the boundary's ``buf_4`` driver, because the top's own drivers take its place. Its size
is up to 0.077 ns of setup and 0.035 ns of hold, against the 0.25 ns that the record allows. Hold loses the
driver's delay on the input paths (``pwdata[20]`` to ``u_apb_regs.csi_shift[4]`` is then the worst). Setup moves
only on the SRAM read paths, which launch on the falling edge and capture on the rising one, so the driver's
different rise and fall delays on ``clk`` count there.

Path by path, with the driver kept and the same parasitics, at least 97% of the paired endpoints agree within
5 ps at each mode and corner, and no endpoint reads more than 4 ps better than at sign-off. The rest read
worse, for two reasons inside the router's timer. Port paths are up to 0.175 ns worse at ss, because it times an
output against the reference pin's early arrival with reconvergence credit, where sign-off takes the late one.
Some hold paths are up to 0.208 ns worse, where it times a cell's early arc shorter (an ``xnor2_1`` at 0.04 ns
against 0.24 ns). Neither reaches the worst slack.

The functional views were also read at a small top in OpenSTA: one instance of the block, each port's budget
moved onto the top's clock by the reference pin's early and late arrival, and the 5% derates that sign-off uses.
We compared the slack at each port with flat timing of the block under the same constraints.

.. list-table:: Functional views at a top against flat timing
   :header-rows: 1

   * - Corner
     - Port checks
     - Within 10 ps
     - Most optimistic
     - Most pessimistic
   * - ss_100C_1v60
     - 243
     - 237
     - +0.0004 ns
     - -1.100 ns (``in_type[0]`` setup)
   * - ff_n40C_1v95
     - 243
     - 237
     - +0.0005 ns
     - -0.332 ns (``psel`` setup)

The pessimistic ones are a few control inputs with a wide fan-out (``in_valid``, ``in_type``, ``in_tone``,
``psel``, ``penable``). The clock-to-output arcs carry no derate of their own, so a top that leaves out the 5%
derates reads the outputs about 0.18 ns too well at ss.

Rebuilds
--------

Two runs of ``make handoff`` on the same layout gave the same bytes in every view, once the constraints were
written without their time stamp and the SPEF's date line was blanked. Two rebuilds of the flow from a clean
export of ``20cd62b`` at 4 threads were identical file for file up to detailed routing (``5_2_route_detailed.odb``,
125,091,374 bytes). The timing ECO of that commit then stopped on five slew misses, so the final database and GDS
were not reached.

Sign-off's comparison of committed views (``[[rebuilt]]``) reads files as they are, so a compressed netlist passes
only against a compressed one. ``make handoff`` therefore writes ``lugworm.v.gz`` with ``gzip -n -9``, and a trial
with all eleven committed files passed, while the same netlist compressed at another level failed.

Not checked
-----------

- Whether a rebuild of the final database and GDS gives the same bytes, at 4 threads or at the flow's default of 8.
- The shift views and the tt views at a top. Only the functional views at ss and ff were read there.
- The exceptions on ``scan_out`` in the functional views. The router's model writer leaves out exceptions that
  name an endpoint, so the top adds them (Lugworm-CE integration notes).
- The SRAMs are timed from their typical view at every corner, so every figure through them is an estimate.
