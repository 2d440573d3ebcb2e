Release 1.0
===========

Release 1.0 is commit ``d2c1ab3``. Its figures come from run G in the table of runs, which was made on it; the
commits after it add only records and documents, which no build step reads.

How the release commit was reached
----------------------------------

Commit ``8223490`` was the first to hold the release views and the ``[[rebuilt]]`` entries that compare them. Run F
signed it off whole from a clean checkout (the run record Closure of the hand-off review and the fourth whole
sign-off), and ``signoff run signoff/lugworm.toml --release`` on the same build then passed too, with 32 checks and
the record within its 2%. The test command on a clean checkout of that commit then failed in the placed-design
check: the spare cells, added after global placement, had their supply pins joined to the grid only in a later
stage, so the placed database held 2,592 open supply pins, and the floorplan check counted the spare flops as scan
flops off the chains. Commit ``95bd954`` joins the spares to the grid as they are placed, and ``d2c1ab3`` has the
floorplan check count the spare flops apart, as the chain trace already did. The routed layout did not change: the
DEF, GDS, final netlist and SPEF of a clean build of ``95bd954`` equalled run F's byte for byte, and only the routed
database's checksum in ``views/release.txt`` moved. Run G then signed off ``d2c1ab3`` again from the start.

Runs on the release commit
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - Whole sign-off from a clean checkout and an empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``
     - SIGNOFF PASS, 31 passed, every figure equal to run F's; the project's own checks, the strap-end drop and the decap report passed
   * - Release bars on the same build
     - ``signoff run signoff/lugworm.toml -D build=build/full --release -j 8``
     - SIGNOFF PASS, 32 passed, nothing open, the record within its 2%
   * - Acceptance record on the same build
     - ``make acceptance``
     - PASS (the run record Acceptance record)
   * - The test command on a clean checkout, as CI runs it
     - ``.ci/run`` (``make test``)
     - passed in 12 minutes 45 seconds

The release run compares its figures with the ``runs/signoff.csv`` that the first run wrote, which is the only file
that either run changed in the checkout.

Views
-----

The text views are committed in ``views/``; sign-off's ``rebuilt`` check compared each with the one that run G had
just built, and all 11 were equal. The views that are built and not committed, with their checksums in
``views/release.txt``:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``lugworm.gds``
     - 114,589,324
     - ``c9a5bb7cf1dea9642c9a18718ab29037123f4bba3f31b17da8d68969337f0f89``
   * - ``lugworm.odb``
     - 210,236,989
     - ``6f5167b5ae5af3a727e06ededac6f8096245a5427d7bc87013b6fcdc65ddcb78``
   * - ``lugworm_ss_100C_1v60.spef``
     - 81,621,797
     - ``a05a3b044b4d5f5526f0093f3c07b5f8111fcd1472c8ebd0bdfeafd5c258ed80``
   * - ``lugworm_tt_025C_1v80.spef``
     - 81,052,054
     - ``b057cb6143fe32277a2879ff7e48dd9fbe646fb538cedf5885a49c077e674b07``
   * - ``lugworm_ff_n40C_1v95.spef``
     - 80,541,558
     - ``072356e5a39b4337f383118560d4119a0e4531e988f6a87e7f88dafd53250df0``

Reproduction
------------

Five clean builds of the same layout inputs at 8 threads gave the same DEF, GDS, final netlist and SPEFs: two built
before ``8223490`` to set the views, run F, a build of ``95bd954``, and run G. The first two were compared stage by
stage (synthesized, placed, detailed-routed and final databases, DEF, netlist and GDS). The GDS is written without
time stamps for this; the first comparison found the stream's time stamps as its only difference. Run G's routed
database and SPEFs were compared with the committed checksums by sign-off's ``rebuilt`` check. Builds at another
thread count were not compared.

What went unchecked
-------------------

- Whether the views reproduce at a thread count other than 8.
- The views at a top other than the small one of the run record Hand-off timing against sign-off.
