=================================================
Run 015: pin-move ECO, routing of the moved nets
=================================================

Development runs of the ECO's first stage (eco/move.tcl) on the final
database of run 012, whose layout is that of run 014 except for the repair
buffers of the last rounds. Each run moves the 349 ``sw_*`` pins to the
notch's east-facing edge on Metal3 (pitch 0.84 um, y 909.30 to 1201.62
um), pulls each pin's input buffer and hold delay cell beside it (428
cells), buffers and sizes inside the small-wheel trees only, and routes the
779 changed nets incrementally. None of the runs routed clean, so the ECO
revision has no final database, no sign-off run and no hand-off views.

1. Attempts
===========

The attempts and what the routers reported are given below.

.. list-table:: Routing of the moved nets
   :header-rows: 1

   * - Attempt
     - Placement and global routing
     - Result
   * - 1
     - Input cells at the row ends beside their pins; the base's
       adjustments (0.50, 0.50, 0.10, 0.15 on Metal2 to Metal5)
     - The cells filled 84% of the last 11 um of the rows. Detailed
       routing 10,841, 4,344, 3,941, 2,361 violations after four passes,
       the fourth over 20 minutes; stopped
   * - 2
     - Input cells in eight columns 6 um apart; the base's adjustments
     - Global routing stopped (GRT-0232). A full global route read 1,693
       overflow, vertical across the whole corridor at y 907 to 1,000 and
       wires through the notch. A region adjustment over the corridor
       raised it to 5,935, since a region adjustment lowers capacity
   * - 3
     - Eight columns; Metal2 0.20, Metal3 0.40, Metal4 0.0, Metal5 0.10
       (at 0.25 and 0.50 on Metal2 and Metal3 the incremental global route
       still overflowed by 253)
     - Detailed routing 10,447, 3,431, 3,208, 1,755, 1,415, 1,228, 1,201,
       1,180, 1,172, 1,172 and 1,166 violations after eleven passes (2 h
       38 min); stopped
   * - 4
     - As 3, pins from 100 um above the corner, Metal2 0.25
     - 11,961, 4,295, 3,871 after three passes; stopped, no better than 3
   * - 5
     - As 4, with the turn west of the corner (120 x 180 um) held at the
       base's adjustments
     - Global routing finished with congestion (GRT-0116)

A probe on attempt 3's placement also took the wires off the 688 base
signal nets that cross the corridor below the notch (the clock nets kept
theirs), to let global routing share the corridor among all of them. It
is not an ECO, which routes only the nets it changes. Incremental global
routing dropped the non-default rule of three clock nets "to reduce
congestion" (GRT-0273) and had not ended after 40 minutes, against 4
minutes for the base's whole global route; it was stopped.

A debug run of attempt 3's placement, stopped after two passes, wrote its
2,801 markers: 2,100 shorts and 701 spacing errors, 2,031 on Metal2, and
1,186 of them in the 100 um square west of the concave corner, between
signal nets.

2. Cause
========

Every moved net runs from the east-facing edge (north of the corner) to a
register south of the notch, so it crosses the line y = 907 um west of the
corner. Between the west column's macros, which block Metal1 to Metal4,
and the notch, that line is 302 um long (x 789 to 1,091 um, the halo and
the corridor), with 629 tracks on each of Metal2 and Metal4. The base's
wires already cross it 714 times, evenly along its length:

.. code-block:: text

   x (um, 25 um bins)  775  800  825  850  875  900  925  950  975 1000 1025 1050 1075
   Metal2 of 52          6   23   18   17   15   23   20   25   17   27   27   25   16
   Metal4 of 52         12   31   28   41   39   41   38   40   39   40   38   40   30

With the 349 moved nets the line would carry 1,063 wires, 85% of its
tracks, with Metal4 full and Metal2, which also serves the pin access of
the corridor's cells, near 70%. The detailed router does not reach that.
The ECO's limits (the clock tree, the registers and every unchanged cell
stay) leave no other passage, so the routing of the ECO needs a base that
keeps about 350 tracks free through the corridor below the notch, a
change of the base's floorplan.

3. Not done
===========

Since no attempt routed clean, the repair rounds, fill, GDS, the sign-off
of ``slc_eco`` with its frozen and disturbance checks, the own checks on
the ECO and its hand-off views were not run. The estimate of run 014's
reach (runs/route/eco_reach.txt) gives the small-wheel ports -0.031 ns
after the move with pins spread over the whole edge. Attempt 3's repair on
placement estimates resized four cells, the strobe's among them, and added
no buffer.
