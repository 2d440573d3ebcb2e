GDS pin shapes and SRAM input slew
==================================

Two checks were added to the project's own checks on the layout of run D (``build/full``): drawing metal under
every block pin of the GDS, and the slew at every SRAM input against the specification's limit. Both were run on
copies of that layout. Neither the flow nor ``make signoff`` was run for this record.

GDS pin shapes
--------------

The GDS stream writes each block pin on the pin datatype only (68/16 to 72/16 for met1 to met5, by the kit's layer
map). The wire that the router brings to a signal pin ends inside the pin shape, so a top's wire that ends on the
outer part of the shape, at the die edge, would not touch drawn metal. On the GDS of run D no signal pin has
drawing metal under its whole pin shape, and 17 of the 99 met3 pins on the west edge have none at all. The
supply pins are the met5 straps, which are drawn, so they were covered already.

``scripts/gds_pins.py`` copies every pin shape of the top cell to the drawing datatype of its layer (68/20 to
72/20), in place. A pin shape that already has an identical drawn shape is skipped, so the script can run twice.

.. code-block:: text

   gds pins: 197 pin shapes copied to drawing, 141 already drawn, in lugworm of build/layout_checks/6_final.gds
   gds pins: 0 pin shapes copied to drawing, 338 already drawn, in lugworm of build/layout_checks/6_final.gds

``make check-gds-pins`` (``scripts/checks/gds_pins.py``) reads the pins from the DEF's PINS section and, for each
of the 197 signal pins and the two supply pins (named VDD and VSS in this layout), looks in the GDS for the pin
shape on the pin datatype and for drawing metal under the whole of it, on the pin's layer. A signal pin must also
reach the die edge. The supply straps end at the core edge, 10.12 um inside the die, by the power grid's design,
so for them the whole strap is checked instead. The check fails on a missing file, a pin count other than 197 and
2, a pin without a GDS pin shape, or any line of the PINS section that it cannot read.

.. list-table:: Pin check on run D's layout
   :header-rows: 1

   * - GDS
     - Result
   * - as streamed by the flow
     - FAIL, 197 signal pins without drawing metal under the whole pin shape (0.46 to 0.60 um2 uncovered each)
   * - after ``scripts/gds_pins.py``
     - PASS, 197 signal pins and 2 supply pins, 338 pin shapes

It was also seen to fail on a DEF line with an unknown keyword, on a pin moved 10 um off the edge and on a missing
GDS.

DRC and LVS with the copied pins
--------------------------------

The copied GDS was placed in a copy of ``build/full`` that held only what the decks read (the final DEF, netlist
and GDS, the synthesized netlist and the SRAM views), and the sign-off command ran its decks on it with
``--only drc,lvs -j 2``.

Both passed, as they did on the GDS of run D, so the copied shapes add no marker and no short.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1498 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1991 s

SRAM input slew
---------------

The macro's Liberty characterizes setup and hold for input slews up to 0.04 ns, while the constraints allow 0.75 ns
on every net. The specification holds the SRAM inputs to 0.1 ns, the output slew of a buf_8 beside the pin at
the slow corner, rounded up, as the specification derives it.

``make check-sram-slew`` (``scripts/checks/sram_slew.tcl``) reads the final DEF with the LEFs in OpenROAD, extracts
it with the kit's maximum RC rules for ss_100C_1v60 and its minimum RC rules for ff_n40C_1v95, and reads each mode's
constraints with propagated clocks. It takes the worst of the rising and falling slew at each of the 57 input pins
of each of the 10 macros. The 550 address, data, mask, select and write enable pins are held to
``SRAM_INPUT_SLEW_NS``. The clock pins are listed for reference only, since the limit is on the address, data and
control inputs. The check fails on a pin over the limit, an unset limit, an unreadable file, a macro count other
than 10, a macro with other than 57 inputs, or a pin without a slew. The whole check takes about 2.5 minutes.

On run D's layout, with the limit at 0.1 ns, it fails at both corners in both modes. The slews do not depend on the
mode. ``wmask0`` is tied off on every macro.

.. list-table:: Worst slew at the SRAM inputs of run D, func mode
   :header-rows: 1

   * - Pin class
     - Pins
     - ss, max RC (ns)
     - Over 0.1 ns
     - ff, min RC (ns)
     - Over 0.1 ns
     - Worst pin
   * - ``addr0``
     - 80
     - 0.682
     - 79
     - 0.301
     - 66
     - E ``addr0[2]``
   * - ``addr1``
     - 80
     - 0.504
     - 80
     - 0.228
     - 69
     - D3 ``addr1[0]``
   * - ``din0``
     - 320
     - 0.565
     - 320
     - 0.253
     - 271
     - D4 ``din0[9]``
   * - ``wmask0``
     - 40
     - 0.001
     - 0
     - 0.000
     - 0
     - tied
   * - ``csb0``
     - 10
     - 0.253
     - 10
     - 0.121
     - 2
     - D0 ``csb0``
   * - ``csb1``
     - 10
     - 0.414
     - 10
     - 0.168
     - 8
     - E ``csb1``
   * - ``web0``
     - 10
     - 0.247
     - 1
     - 0.102
     - 1
     - E ``web0``
   * - ``clk0`` (listed only)
     - 10
     - 0.230
     - 
     - 0.107
     - 
     - E ``clk0``
   * - ``clk1`` (listed only)
     - 10
     - 0.643
     - 
     - 0.302
     - 
     - E ``clk1``

In all, 500 pins are over the limit at ss and 417 at ff. The worst pins at ss were:

.. code-block:: text

   0.682 ns  u_interpolator.u_sram_e.u_macro/addr0[2]
   0.565 ns  u_data_buffer.u_sram_d4.u_macro/din0[9]
   0.530 ns  u_interpolator.u_sram_e.u_macro/din0[4]
   0.506 ns  u_interpolator.u_sram_e.u_macro/addr0[7]
   0.504 ns  u_data_buffer.u_sram_d3.u_macro/addr1[0]
   FAIL sram slew: 500 SRAM inputs over 0.1 ns at slow in func

With the hand-off's slow SPEF in place of the check's own extraction, the worst pin reads 0.602 ns instead of
0.682 ns. The check was also seen to pass with the limit at 0.8 ns, and to fail with the limit unset and with 11
macros expected.

The setup and hold tables of the macro hold one value at every slew, 0.103 ns and -0.056 ns. OpenSTA reads
the same values on the final layout at ``din0[9]`` of D6 (0.120 ns of slew) and at ``addr0[2]`` of E (0.602 ns), so
the lookups past 0.04 ns differ by 0 ps from those at 0.04 ns.

Not checked
-----------

- The repair steps do not yet hold the SRAM inputs to 0.1 ns, so the slew check fails on the current layout.
- The flow's GDS rule does not yet run ``scripts/gds_pins.py``, so ``make signoff`` streams a GDS that fails the pin
  check. DRC and LVS were run only on the copy above.
- The supply straps were not checked at the die edge, since they end at the core edge.
- The SRAM clock pins are not held to the SRAM input limit. ``clk1`` reads up to 0.64 ns at the slow corner.
