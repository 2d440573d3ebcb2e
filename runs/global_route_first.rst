Global route resources
======================

The first global route used a reserve of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 and overflowed by 198 tracks on
186 gcell edges, and by 1,178 after repair. The congestion map put nearly all of it in the two vertical channels
beside E, at x 1,150 to 1,210 um and 1,690 to 1,750 um, from y 500 um up to their mouths at the top of the upper
row. Those 60 um channels carry the buses of C and the south face of E. Each trial below took about 10 s on the
same clock tree database.

.. list-table:: Overflow against the reserve
   :header-rows: 1

   * - met1
     - met2
     - met3, met4
     - Logic band
     - Gcell edges over (first route)
     - After repair
   * - 0.45
     - 0.35
     - 0.1
     - none
     - 186
     - 863
   * - 0.45
     - 0.2
     - 0.1
     - none
     - 131
     - 8
   * - 0.3
     - 0.15
     - 0.1
     - none
     - 16
     - 8
   * - 0.3
     - 0.1
     - 0.05
     - none
     - 6
     - 6
   * - 0.2
     - 0.1
     - 0
     - none
     - 1
     - 1
   * - 0.2
     - 0.1
     - 0
     - 0.3, 0.25, 0.1, 0.1 more
     - 221
     - 295
   * - 0.2
     - 0.1
     - 0
     - met1 0.2 more
     - 1
     - 0

The last row was kept (``flow/global_route_pre.tcl``). A cut of a third of met2 inside the channels, to push the
buses onto met4, made it far worse (1,100 edges), since the router did not take met4 there.

Two later changes followed. The channel blockages now reach 20 um above the upper row, so that no logic crowds
the channel mouths. The repairs after the first route leave their nets to incremental routing, which in one run
left 151 edges over; a full route after the repairs (``flow/global_route_post.tcl``) brings that back to one or
two edges, each one track over the reserve and within the layer's real tracks. The estimate still puts the
channel east of E at 118 to 123% of what detailed routing can fill, and detailed routing cleared it each time
with no violation. Wider channels beside E would remove the cause; the floorplan document's macro table sets
them.
