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

4. Detailed route and the routed-database repair
================================================

Stage 5_2 routed the repaired global route in four rounds to 0 violations
(about 12 minutes on 8 threads). Extraction of that database
(``rcx_patterns.rules``) then showed what the estimates had hidden:

* setup +0.346 ns, better than at global route;
* hold -0.831 ns on 602 endpoints, nearly all SRAM inputs: extraction puts
  the flops' clocks up to 0.55 ns ahead of the SRAM clock pins, whose
  branches the tree builder padded with delay buffers, and the SRAM inputs
  need 0.8 to 1.0 ns of hold at the slow corner;
* 37 nets over the antenna ratio, where the global route's check with a
  20% margin had found none.

Stage 5_3 repairs setup and hold on the extracted parasitics with only the
repair's cells moving; SRAM inputs that the repair leaves short of hold get
a delay cell in front of the pin (5 in the first round, none in the
second). Keeping the other nets' wires and routing only the touched nets
failed twice: the incremental global route ended with congestion
(GRT-0116), and the detailed router could not read back some of its own
wires from the database (DRT-1010, non-orthogonal wires, most likely the
router's patches, which extraction had dropped in that session). The stage
therefore clears every wire and routes the block again, with antenna repair
at a 50% margin ahead of the detailed route (120 diodes); the route ended
with 0 violations in about 10 minutes.

5. First whole sign-off run
===========================

``make signoff`` on commit ``f6b2898`` plus the stage 5_3 of this record
(log kept under build/, not committed) gave SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, crossings, bench, equiv,
       grid, corners, coverage, constrained, exceptions, sdc, macros,
       gatesim, rtl, mutants, goals
     - pass
   * - power, ir, lvs
     - pass (their rows in the pending list were stale and failed the run)
   * - slack
     - setup -1.644 ns at the slow corner, 82 of 6,448 endpoints; hold met
       at every corner and mode
   * - clocks
     - clock slew 354 ps against 150 ps at the typical corner, 38 sinks
   * - electrical
     - slew on 28 SRAM data inputs (0.687 ns against 0.595 ns), 8 outputs
       over the capacitance limit
   * - antenna
     - 55 nets over the ratio
   * - routing, drc
     - 9,700 and 44,000 minimum-area markers, 5 and 3 Metal2 spacing
       markers
   * - parasitics
     - 1 net extracted in part (net11880)
   * - record
     - no recorded figures yet

The minimum-area markers came from the order in stage 5_3: the database was
written after extraction, which drops the detailed router's patches. The
stage now writes it first.

A second ``make signoff SIGNOFF_ARGS=--record`` on commit ``e82e01a``
rebuilt stage 5_3 with that order (the same repair, route and timing as
before) and recorded runs/signoff.csv. Routing and DRC are now clean (no
marker from the router's checker, none from the kit's deck), LVS is clean,
and the other figures are those of the first run. It still ended SIGNOFF
FAIL, because the pending rows for routing and DRC had nothing left to
cover. With those rows removed, ``signoff run signoff/slc.toml`` on the
same GDS and database gave SIGNOFF OPEN: 25 checks pass, and antenna,
parasitics, slack, clocks and electrical are open, each with its row in
signoff/pending. runs/route/signoff.txt holds that run's summary and the
worst setup path. The own checks of ``make signoff`` passed: scan
shift through all eight chains of the final netlist, the four-state run on
RTL and netlist (773 cycles, no unknown output), and the clock tree on the
final database with its extracted SPEF:

.. list-table:: Clock trees on the final database (own check, extracted)
   :header-rows: 1

   * - Corner
     - Domain
     - Insertion (ns)
     - Skew (ns)
   * - slow
     - core_clk
     - 2.286
     - 0.544
   * - slow
     - hclk
     - 0.569
     - 0.036
   * - fast
     - core_clk
     - 1.064
     - 0.256
   * - fast
     - hclk
     - 0.253
     - 0.026

6. Open
=======

* Setup at the slow corner. Stage 5_3 repairs on its own nominal
  extraction, which does not agree with sign-off's SPEF (see section 4).
  Reading the SPEF back per corner showed sign-off's picture (setup -1.2
  ns, hold met), but the setup repair then crashed (signal 11 in the global
  router's pin positions, from UnbufferMove). Next: repair on sign-off's
  own parasitics/CORNER.spef with the unbuffer move left out, and move the
  hold delay cell off the shared CSR address net to the SRAM pins.
* Clock slew at the typical corner: the early-sink trim uses
  ``sg13g2_buf_2``; a leaf needs a stronger buffer.
* Antennas after detailed routing, the SRAM input slews and the one partly
  extracted net.
* The small-wheel and output-register guides of stage 3_1 use an API that
  the placer does not read and have never acted.

