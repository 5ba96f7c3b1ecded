==================================================
Run 009: a net that the extraction cut in two
==================================================

Databases: stage 5_2 and the final database of run 007 (commit
``e285f14``), copied and read by probe sessions of OpenROAD and KLayout.
Nothing was rebuilt for this run.

1. Symptom
==========

On every routed database of run 007, ``net11880`` (driver ``place11880``,
an ``sg13g2_buf_1``, and four loads in ``u_match_a``) came out of the
extraction in two pieces: STA listed its driver among the partially
unannotated drivers, and sign-off's parasitics check failed on it. The
layout trace and LVS found the net connected. Stage 5_3 has since given
such a net a buffer amid its loads.

2. What the layout holds
========================

The net's wire, as the detailed router stored it, is fourteen paths of one
segment or one via each. Its junction is at (798.720, 1358.700) um on
Metal2, where five wire points meet: the end of the wire from the load
``g11184/B``, the start of the wire to ``g10636``, the start of the wire
from the driver, and the tops and bottoms of a stacked ``Via1_XY`` and
``Via2_YX``. The router's minimum-area patch at that point is a RECT in
the net's own wire, and it lies wholly inside the Metal2 segment of the
first path, so it joins nothing. The DEF says the same, and KLayout reads
the driver's and the loads' Metal2 at the junction as one polygon.

These are the first two paths of the stored wire:

.. code-block:: text

   + ROUTED Metal2 ( 798720 1347780 ) ( * 1358700 )
     NEW Metal2 ( 798720 1358700 ) ( 799680 * )

3. Where the net is cut
=======================

OpenRCX, which both the flow and sign-off run, first rewrites every
router wire as an ordered tree (``odb::orderWires``). For this net the
rewrite wrote two trees: the driver's ends at the junction, and a new path
starts at ``g11184/B`` through the same point. The RC network follows the
two trees, so the SPEF has no resistor between nodes 8 and 16, which
stand for the same point:

.. code-block:: text

   *RES
   1 *83384:X *38421:8 21.6808
   2 *50602:B *38421:16 24.6112
   3 *38421:16 *38421:22 41.7776

The trigger is the order of the paths, not the patch. The second path
starts exactly where the first one ends, and the rewrite reads the two as
one chain through a point that three more wire points share. The same
fourteen paths were re-encoded and ordered again in other orders:

.. list-table:: Trees after the rewrite, same geometry
   :header-rows: 1

   * - Wire
     - Trees
   * - As stored
     - 2
   * - Both patches removed, order kept
     - 2
   * - All paths in reverse order
     - 1
   * - Paths 1 and 2 swapped, so no chain meets at the junction
     - 1
   * - The stacked vias written as one path
     - 1

The same rewrite also drops every patch RECT from the wire in memory
(74 entries become 39). This is why the flow extracts in a child
session. The split is a fault of the extraction, not of the layout, the
router's encoding or the flow. Sign-off's parasitics check runs the same
extraction, so the fault is the command's as well.

4. How often
============

The counts below come from STA after reading each SPEF, and from a census
of the stored wires.

.. list-table:: Junctions and splits
   :header-rows: 1

   * - Count
     - Stage 5_2, run 007
     - Final, run 007
   * - Partially unannotated drivers
     - 1
     - 0
   * - Nets with stacked Via1 and Via2 and a Metal2 patch at one point
     - 26,159
     - 26,204
   * - Of these, with a Metal2 segment ending there as well
     - 3,534
     - 3,552
   * - Chained paths through a point with three more wire points
     - 1
     - 0

The junction shape is common and splits only with that path order. The
rule rests on this one net.

5. Mitigation
=============

The buffer of stage 5_3 stays as a stated mitigation of the extraction's
fault. It finds its nets by query (``report_parasitic_annotation
-report_unannotated`` after reading the SPEF), never by name, and gives
each an ``sg13g2_buf_2`` amid its loads, so that the net is drawn anew.
Rerouting alone draws the same paths in the same order, and a larger
driver does not change the wire.

A geometry-neutral repair was also tried on a copy of stage 5_2: a script
that swaps the order of two paths where such a chain meets a crowded
point. The net then extracted whole, the two DEFs differed only in the
order of two lines, and an XOR of Metal1 to Metal5 and Via1 to Via4 over
the block was empty. It was not adopted, because its trigger is fitted to
one net and it rewrites the router's wires in a way that nothing else in
the flow checks.

6. Not done
===========

The cause inside ``odb::orderWires`` was found by reading the rewritten
wires and by the experiments above; the tool's source was not debugged.
No report was filed with the tool's maintainers.
