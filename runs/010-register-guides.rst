=======================================================
Run 010: register guides and the pin-move ECO's reach
=======================================================

Databases: stage 2_3 and the final database of run 007 (commit
``e285f14``) for the attempts and the "before" figures, and the final
database of run 012 for the "after" figures.

1. Guides that never acted
==========================

Stage 3_1 drew two inclusive regions: one at the concave corner of the
core for the small-wheel input registers (``sw_frame_q``, ``sw_bcid_q``,
``segment_q``, 684 flops), and a strip above the ``cand_*`` pins for the
90 output registers. It attached the cells to the regions with
``dbRegion addInst``. The global placer reads regions only through
``dbGroup`` objects, so both regions were ignored, although the stage
reported the cells as guided:

.. code-block:: text

   [INFO FLW-0030] 684 cells guided to small_wheel (1086.72 563.42 1295.36 903.42)
   [INFO FLW-0030] 90 cells guided to cand_output (966.78 3.78 1562.34 63.78)

2. Attempts with groups
=======================

The same regions were given groups (``odb::dbGroup_create`` on the
region, ``addInst`` on the group), which the placer does read. Global
placement of the stage 2_3 database then failed in each of four
settings:

.. list-table:: Global placement with region groups
   :header-rows: 1

   * - Regions
     - Result
   * - Both
     - GPL-0304, diverged at the initial iteration
   * - Both, ``-init_density_penalty 1e-5``
     - GPL-0304, diverged at the initial iteration
   * - Small-wheel only
     - GPL-0305, diverged during gradient descent
   * - Output strip only
     - GPL-0304, diverged at the initial iteration

For each region the placer printed a negative utilization (-3.386% for
the small-wheel region), because it counts the fixed area of the whole
core against the region's own area. The guides were therefore removed
from stage 3_1 and stage 3_4 no longer clears regions.

3. Where the registers are without guides
=========================================

The placer puts both groups where the guides would have. The
output registers stand 8 to 129 um from their pins, and most small-wheel
registers form a cluster just south-east of the concave corner, below the
north-facing notch edge that holds the ``sw_*`` pins. The rest lie
along the north edge of channel A, where the matching logic they feed
sits, and in a column west of the pT macros. In the picture below
(``make publish-route``) the small-wheel registers are red and the
output registers orange.

.. image:: route/registers.png
   :width: 600

4. Reach of the pin-move ECO
============================

``make eco-reach`` (``scripts/eco_reach.tcl``) estimates the port paths
after the move. The small-wheel pins are placed in their present order
along the notch's east-facing edge, from the corner northwards at an even
pitch. Each path's slack then loses the budget's 1.1 ns and the extra wire
at the delay per millimetre that the base's small-wheel paths show, which
is a least-squares fit of slack against pin-to-register distance. The
output pins do not move, so their paths lose only the budget's 1.2 ns.
This is an estimate from the slow corner with extracted parasitics, not
a trial of the ECO.

.. list-table:: Port reach at the slow corner
   :header-rows: 1

   * - Figure
     - Run 007 (guides inert)
     - Run 012 (no guides)
   * - Delay per mm, small-wheel paths
     - 0.223 ns
     - 0.654 ns
   * - sw_* pin to register, longest now / from the east-facing edge
     - 981 / 1,864 um
     - 1,029 / 1,863 um
   * - sw_* worst slack now (3.3 ns budget)
     - +1.766 ns (``sw_strobe``)
     - +1.574 ns (``sw_strobe``)
   * - sw_* estimated worst slack after the move (4.4 ns)
     - +0.511 ns (``sw_strobe``), data ports +1.318 ns
     - +0.025 ns (``sw_strobe``), data ports +0.776 ns
   * - cand_* register to pin, longest
     - 129 um
     - 151 um
   * - cand_* worst slack at the 4.2 ns budget
     - +3.042 ns
     - +2.548 ns

The strobe's path ends at the small-wheel clock gate, which lies south
of the register cluster, and sets the worst estimate: +0.025 ns on run
012 leaves the ECO no margin unless the strobe pin goes next to the
corner or its path is buffered. The fitted delay per millimetre rose from
0.223 to 0.654 ns on run 012, where the later clock at the small-wheel
registers shifts slack along with distance, so the estimate is coarse.
