Flow checks seen to fail
========================

Each check of the CI flow was run once on a bad input and failed, then passed on the placed design of the full
RTL.

.. list-table:: Checks on bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/check_placed.tcl``
     - The first stitching left the new scan port buffers off the supply nets
     - ``FAIL supply pin scan_in_buffer_0/VGND is not on a GROUND net`` (64 pins); the stitcher now runs
       ``global_connect``
   * - ``flow/check_placed.tcl``
     - ``constraints/func.sdc`` with ``in_ready`` misspelt
     - ``FAIL get_ports in_redy matches nothing`` and ``FAIL unconstrained endpoint in_ready``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - Placed DEF with ``in_i[0]`` and ``in_i[1]`` swapped, flow settings with ``MAX_ROUTING_LAYER = met5``
     - ``FAIL bus in_i is not LSB first`` and ``FAIL signals route on met1 to met5``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - The throw-away block used to develop the flow, a few hundred flops in the planned core
     - ``FAIL starting utilization 34.9%, target 44% within 3 points``
   * - ``scripts/withdrawn_macro.tcl``
     - Placed DEF with one macro given the 512x32 master
     - ``layout ... sky130_sram_2kbyte_1rw1r_32x512_8 1``, exit 1

The endpoint check first failed on the real design too: functional mode bounds ``scan_in`` by a maximum delay,
which check_setup does not count, so the first scan input of each chain showed as unconstrained. The check now
lets pass an SCD pin whose only start points are ``scan_in`` ports and nothing else; the early sign-off run counts
these ports as timed by their maximum delay.

Not checked: the floorplan check's channel and chain items on a bad input (they passed on every run).
