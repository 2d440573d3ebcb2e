Release 1.1 gate-level plan: the correction word limited to 12 bits
====================================================================

Release 1.1 limits the oscillator correction word to -2,048 to +2,047 as a metal-only change on release 1.0's
final routed and filled database (commit d2c1ab3, run G). This record is the plan that the ECO script
(``eco/osc_limit.tcl``) carries out. It was written from release 1.0's final netlist and DEF, and its figures come
from the script's plan mode (``ECO_PLAN_ONLY=1``), which makes the netlist edit on that database and times it with
wire estimates from placement, before any routing.

Where the change can be made
----------------------------

In release 1.0 each of the sixteen ``word`` register bits is loaded from one OR-AND-invert gate of the 16-bit
saturation (``o21ai_0`` for most bits, ``o31ai_1`` for bits 0, 1 and 5). For bits 0 to 10 every such gate takes
the same two control nets, ``net16993`` (negative overflow, the last OR input) and ``net10304`` (the inverted
positive overflow, B1), both driven by ``buf_2`` repair buffers beside the register. Bits 11 to 14 have their own
gates on the unbuffered nets ``_033556_`` and ``_033557_``.

A limit placed in front of the register, as the plain RTL ``word <= sat_12(rounded)`` would need, must read the
unregistered bits 11 to 14. Their drivers are ``o21ai_0`` and ``o21ai_1`` cells whose output slew reaches the
constraints' 0.75 ns at the slow corner with about 13 fF (``o21ai_0``) or 20 fF (``o21ai_1``) of load. The nearest
spare logic gate stands about 95 um from those drivers (cluster 22), and 100 um of routed wire is already about 20 fF, so no spare can
read those nets within the slew limit. The registered bits have ``sdfxtp_1`` outputs, which stay under the limit up
to about 50 fF. The RTL of the patch therefore keeps the 16-bit saturation in the register's upper five bits and
takes the limit from those bits as registered:

.. code-block:: text

    limit        = word[14:11] != {4{word[15]}}
    word[15:11] <= saturated[15:11]
    word[10:0]  <= limit ? {11{~word[15]}} : saturated[10:0]
    osc_word, sent_word <= {5{word[15]}, word[10:0]}

The lower bits are final from the cycle after ``word_done``. A word is released at the earliest in that cycle,
because ``word_ready`` is set from ``word_done`` one edge earlier, so ``osc_word`` and ``uprev`` are unchanged in
time. Under the limit the sixteen-bit saturation gates of bits 0 to 10 already give ``~word[15]`` when their
positive net is low or both nets are high, so the change only drives those two nets:

.. code-block:: text

    positive' = limit ? word[15] : net10304
    negative' = net16993 | (limit & word[15])

Registers whose next state changes
----------------------------------

.. list-table::
   :header-rows: 1

   * - Registers
     - New next state
   * - ``word[10:0]``
     - ``~word[15]`` under the limit, else as before
   * - ``osc_word[14:11]``, ``sent_word[14:11]``
     - load ``word[15]`` in place of ``word[14:11]``

``word[15:11]`` and every other register keep their logic.

Nets cut and joined
-------------------

.. list-table::
   :header-rows: 1

   * - Net of release 1.0
     - Change
   * - ``net16993``
     - the A2/A3 pins of the eleven lower-bit gates leave it for ``eco_negative_limited``; it keeps bit 12's gate and
       gains the cluster 48 inverter
   * - ``net10304``
     - the eleven B1 pins leave it for ``eco_positive_limited_n``; it feeds the cluster 48 multiplexer alone
   * - ``word[11]`` to ``word[14]`` (register outputs)
     - the release loads (two ``a22o_1`` inputs on bit 11, one ``nand2_2`` input on each of bits 12 to 14) leave them
       for ``eco_release_sign``; each gains spare inputs in cluster 22; the scan chain's SCD pins stay
   * - ``word[15]`` (register output)
     - gains the buffer and inverter inputs in cluster 22
   * - ``spare_c22_low``, ``spare_c34_low``, ``spare_c48_low``
     - lose the tie inputs of the sixteen spares used
   * - 16 new nets ``eco_*``
     - the limit logic below

Spare cells used
----------------

Sixteen of the 576 spares, from the three clusters nearest the word register (cluster 22 at about 100 um, 48 at
190 um and 34 at 240 um, measured from the register's centre). The inputs that read register outputs all sit in
cluster 22. Clusters 34 and 48 take only nets driven by spare ``nand2_2``, ``nor2_2``, ``inv_2``, ``mux2_2`` and
``buf_2`` cells or by the two ``buf_2`` overflow buffers, which drive 300 um within the slew limit. Two inverters in
series carry the sign to the five release loads, because one ``buf_2`` for all eight sign loads reached 0.82 ns of
slew in the estimate. The distance is from the spare to the farthest pin on each of its nets.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Farthest pin (um)
   * - ``spare_c22_buf_1``
     - ``eco_sign = word[15]``
     - 154
   * - ``spare_c22_inv_1``, ``spare_c22_inv_2``
     - ``eco_release_sign = word[15]``
     - 111
   * - ``spare_c22_nand_1``
     - ``eco_nand_11_12``
     - 155
   * - ``spare_c22_nand_2``
     - ``eco_nand_13_14``
     - 144
   * - ``spare_c22_nor_1``
     - ``eco_nor_11_12``
     - 152
   * - ``spare_c22_mux_1``
     - ``eco_or_13_14 = word[13] | word[14]`` (select on ``word[13]``)
     - 152
   * - ``spare_c34_nor_1``, ``spare_c34_inv_2``
     - ``eco_not_all_ones`` of bits 14 to 11
     - 155
   * - ``spare_c34_inv_1``, ``spare_c34_nand_2``
     - ``eco_any_one`` of bits 14 to 11
     - 152
   * - ``spare_c34_mux_1``
     - ``eco_limit`` (select on the sign)
     - 307
   * - ``spare_c48_mux_1``
     - ``eco_positive_limited_n``
     - 294
   * - ``spare_c48_nand_1``, ``spare_c48_inv_1``, ``spare_c48_nand_2``
     - ``eco_negative_limited``
     - 307

Cluster 22's flop, cluster 34's second NAND and buffer, and cluster 48's NOR, second inverter and buffer stay
spare, with the other 69 clusters. Three clusters suffice because the change needs one multiplexer for the limit,
one for the positive net and one as an OR gate, and each cluster holds one.

Estimated wire and slack
------------------------

From the plan mode on release 1.0's database, slow corner, wires estimated from placement. The box is each net's
pin bounding box (half-perimeter); the slack is that of the worst path through the net.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Box (um)
     - Setup slack (ns)
   * - ``word[11]`` / ``[12]`` / ``[13]`` / ``[14]`` / ``[15]``
     - 3 / 3 / 4 / 3 / 5
     - 57 / 135 / 101 / 123 / 106
     - 7.50 / 7.25 / 6.81 / 7.19 / 7.00
   * - ``eco_nand_11_12``, ``eco_nand_13_14``, ``eco_nor_11_12``, ``eco_or_13_14``
     - 1 each
     - 154, 144, 153, 155
     - 7.25, 7.38, 7.44, 6.81
   * - ``eco_limit``
     - 2
     - 310
     - 6.81
   * - ``eco_sign``
     - 3
     - 306
     - 7.00
   * - ``eco_release_sign``
     - 5
     - 138
     - 9.55
   * - ``eco_positive_limited_n`` (from ``net10304``)
     - 11
     - 235 (209)
     - 1.75
   * - ``eco_negative_limited`` (from ``net16993``)
     - 11
     - 233 (216)
     - 2.06

The worst new path is the existing saturation path from ``scaled`` through ``net10304``, which now runs out to
cluster 48 and back: 1.75 ns of slack against about 3.0 ns before. The limit path from the registered bits has
6.8 ns. The estimate showed no slew, capacitance or fanout violation.

Nets to reroute and layers
--------------------------

26 nets change their wiring: the 16 new nets, the two overflow nets, the five register outputs ``word[11]`` to
``word[15]`` and the three tie nets. That is the ECO's bound on ``nets_rerouted``. Every other net keeps its wires.
New wiring uses li1 for pin access and met1 to met4 with their cuts (mcon, via, via2, via3), so the masks that may
change are li1, mcon, met1, via, met2, via2, met3, via3 and met4. met5, via4 and every base layer stay as released.
