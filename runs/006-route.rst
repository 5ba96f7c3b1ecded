=====================================================
Run 006: global route without overflow, clock trees
=====================================================

Flow from commit ``9f85f41`` on, ``THREADS`` = 8. Timing is at the slow
corner unless a row says otherwise.

1. Why run 005 overflowed
=========================

A five-round trial route (``make route-trial``) of the tree database of run
005's flow left 5,153 units of overflow and 115 nets over macros. The nets
over the macros fell into three kinds:

* nets of cells that feed both sectors: the table write data
  (``u_csr.wdata_q`` to all eight SRAMs), the overlap segments
  (``u_align.segment_q`` to both match arrays) and control from ``u_csr``;
* repair buffers that placement repair put on the straight line between a
  driver and its loads, across the stack (``place*``, ``fanout*``);
* clock nets whose leaf clusters held sinks in both channels or on both
  sides of the pT pair.

Run 005 led such nets round the stack only at stage 5_1, after the tree and
its repair had built on the crossing wires.

2. Sector regions: tried, not kept
==================================

Keeping each sector's cells in its own channel with placement regions was
tried first. The placer counts every fixed cell of the core, macros and
blockages wherever they lie, against each region's bounding box, so every
region came out with negative free area and the placer diverged at its
first step (GPL-0304). Stretching each region's bounding box over the core
with small boxes inside macros let it start, but it then spread the group's
cells over the whole box, macros included, and the HPWL grew fifteen-fold.
The existing guides for the small-wheel and output registers had used an
API that the placer does not read, so they had never acted; they are left
as they were and are listed as open.

3. Fixes
========

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Effect
   * - Nets with pins on both sides of a macro are led round it by two
       buffers in the corridor before repair, spread over 230 um of it
     - 3_3
     - 559 nets led; trial route of the placed database 26 nets over macros
   * - Clock gates and SRAM clock pins clustered over at most 250 um
     - 4
     - latest core_clk sink 3.07 ns to 2.50 ns (with derates)
   * - Clock nets across a stack led round it with ``sg13g2_buf_16``
     - 4
     - 10 clock nets
   * - Clock nets over the fanout limit of 8 split by location
     - 4
     - 5 nets (32 sinks on the hclk root before)
   * - Sinks more than 0.5 ns ahead of the latest get one more buffer
     - 4
     - 804, 146 and 3 sinks in three passes
   * - Metal2 and Metal4 adjustments 0.65 and 0.15 to 0.5 and 0.1
     - 5_1
     - trial route of the tree database: 354 units of overflow to 1
   * - Global route cut off after 50 rounds, fails on overflow
     - 5_1
     - the router had restarted its rounds without end in run 005
   * - Setup and hold repaired on the first route's parasitics, then routed
       again
     - 5_1
     - first route read -0.701 ns setup and -0.521 ns hold
