===============================================================================
integration.rst  Integration notes of slc for the top level
===============================================================================

1 Design
========

The small-wheel coincidence unit ``slc`` is one flat block of a
radiation-tolerant muon trigger ASIC in IHP SG13G2. Every bunch crossing (every
third cycle of the 120.24 MHz core clock) it takes eight big-wheel candidates
and sixteen small-wheel segments, looks up a window and a pT code for each
candidate in eight SRAM macros, matches the candidates against the segments,
and sends the four highest candidates to the central-trigger serializer
8 cycles after the big-wheel strobe. A 32-bit AHB-Lite slave on the 50 MHz
fabric clock loads the tables and holds the configuration and counters. The
ports, frames and registers are given in Small-wheel coincidence unit: ports,
frames, registers and tables. The floorplan, grid and clock trees are given in
section 6 of Small-wheel coincidence unit: specification.

The outline is an L with a bounding box of 2173.44 x 1810.62 um. The notch of
1049.76 x 903.42 um at the north-east corner is left for the small-wheel link
receiver, and its concave corner is at (1123.68, 907.20). Coordinates are in
um from the south-west corner of the die. This is the current floorplan
(runs 016 and 017). The last signed-off base, run 014, had a notch of 1081.92 x
903.42 um with its corner at (1091.52, 907.20); its figures below are
marked as such.

2 Revisions
===========

The block ships in two revisions. The base ``slc`` is the routed block of the
full flow. The pin-move ECO ``slc_eco`` is made on the base database for the
top level's revised floorplan, in which the receiver's ports face west. The
ECO revision has no final database yet. On run 014's base its moved
nets did not route, because every one of them crosses the corridor below
the notch, where the base's wires took 714 of the 1,258 Metal2 and Metal4
tracks (runs/015-eco-routing.rst). The base was changed for it: the notch
is narrower, which widens that corridor by 134 tracks. A second change,
which moved part of sector A's match array north of the corner (run 016),
cost the base 1.2 ns of setup and was left out again (run 017). On the
routed database of the base with the narrower notch alone, before its
repair rounds, the ECO's first stage routed the moved nets clean. The new
base is signed off (run 017, though not from one clean run); the ECO
revision is not. The differences between the revisions are given below.

.. list-table:: Differences between the revisions
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - slc
     - slc_eco
   * - Small-wheel pins (``sw_*``)
     - Notch's north-facing edge, Metal2
     - Notch's east-facing edge, Metal3
   * - ``sw_*`` input budget
     - 3.3 ns
     - 4.4 ns
   * - ``cand_*`` output budget
     - 3.0 ns
     - 4.2 ns
   * - Standard cells added, resized or moved against the base
     - None
     - Not measured on a final database (limit 2,000); 450 in the first stage on the stage 5_2 database of the current base, 487 on a trial final database (run 017)
   * - Sign-off
     - Run 017, SIGNOFF PASS (commit ebd5e9b, current floorplan; not one clean run); run 014 on the former floorplan
     - Not signed off, since it has no final database (runs/017-repair-rounds.rst)

Everything else is to be identical in both revisions: the function (the
ECO must be proved equivalent to the frozen RTL), the eight macros and their
places, the clock-tree cells (buffers and gates), the scan chains, the pins
on the west and south edges, the supply pins and every other budget. Only the
``sw_*`` pins, the cells on their paths and the two budgets above differ, and
no flop is added. The ECO scripts keep to these limits, and the checks of the
frozen items will run with the ECO's sign-off once it has a final database.

3 Pins
======

The committed file ``handoff/slc_pin_order.txt`` gives the order and layer
of the base's pins on each edge. ``scripts/pin_order.tcl`` writes it from the
routed database, and it will write ``slc_eco_pin_order.txt`` once the ECO's
routed database exists. The signal pins of each edge are counted below, for
the ECO as its script places them.

==========================  ======  ====  =======  ==============================
Edge                        Layer   slc   slc_eco  Ports
==========================  ======  ====  =======  ==============================
West                        Metal3  157   157      ``bw_*``
South                       Metal2  202   202      Clocks, resets, test, scan,
                                                   ``cand_*``, ``ahb_*``
Notch, north-facing         Metal2  349   0        ``sw_*`` of the base
Notch, east-facing          Metal3  0     349      ``sw_*`` of the ECO
Total                               708   708
==========================  ======  ====  =======  ==============================

On the west edge each sector's big-wheel group sits at the mouth of its
channel, ``bw_frame[0]`` to ``[71]`` between y 1172.2 and 1559.9, and
``bw_frame[72]`` to ``[143]``, ``bw_strobe`` and ``bw_bcid`` between y 250.3
and 638.4, each from north to south. The south edge holds, from x 862.1 to
2116.3 and from west to east, ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``, ``core_clk``, ``core_rst_n``, the candidate outputs, ``hclk``,
``hresetn`` and the AHB-Lite ports. The small-wheel pins run ``sw_frame[0]``
to ``[335]``, ``sw_strobe``, ``sw_bcid[0]`` to ``[11]``, with ``sw_frame[0]``
next to the concave corner in both revisions. In the base they lie between
x 1127.0 and 1294.1 at a pitch of 0.48 um. The ECO script places them on
the east-facing edge (x 1123.68) on Metal3, between y 909.30 and 1201.62 at
a pitch of 0.84 um. The pin order of each revision is committed in
handoff/ and held to its layout by sign-off; neither is signed off yet. Signal pins are 0.2 x 1.0 um on Metal2 and
1.0 x 0.2 um on Metal3.

4 Clocks
========

Each clock has one tree from its pin on the south edge. Neighbours budget
against the insertion delays below, measured over every sink (SRAM clock pins
included) on the extracted final database without derates. The mean arrival
is sign-off's mean over the registers of the clock, which the port budgets
count from (section 5). The typical corner's earliest and latest sinks are not
measured. The figures of ``slc`` are given below.

.. list-table:: Clock arrival at the sinks of slc (ns)
   :header-rows: 1
   :widths: 20 16 34 30

   * - Clock
     - Corner
     - Earliest / latest, run 014
     - Mean, run 014
   * - core_clk
     - slow
     - 1.949 / 2.387
     - 2.138
   * - core_clk
     - typical
     - Not measured
     - 1.364
   * - core_clk
     - fast
     - 0.848 / 1.086
     - 0.929
   * - hclk
     - slow
     - 0.544 / 0.567
     - 0.555
   * - hclk
     - typical
     - Not measured
     - 0.351
   * - hclk
     - fast
     - 0.227 / 0.238
     - 0.232

The clock arrival of ``slc_eco`` is not measured, because the ECO revision
has no final database (runs/016-corridor.rst). The figures above are those
of run 014's layout; the current floorplan has none yet.

The limits are 2.7 ns of insertion delay and 0.6 ns of skew in each domain.
``core_clk`` and ``hclk`` are asynchronous to each other.

5 Port budgets
==============

An input budget is the latest arrival of data at the pin after the clock
edge. An output budget is the time that the top's wire and the receiver need
after the pin, before the next edge. Both count from the edge as it arrives at
the block's registers, that is the mean clock arrival over the registers of
that clock at each corner (section 4). The SDC takes as reference the
register whose arrival is nearest that mean. Every minimum delay is 0 ns. The
budgets of the functional mode are given below.

.. list-table:: Port budgets, functional mode
   :header-rows: 1
   :widths: 44 14 10 16 16

   * - Ports
     - Clock
     - Dir
     - slc
     - slc_eco
   * - bw_strobe, bw_bcid, bw_frame
     - core_clk
     - in
     - 3.3 ns
     - 3.3 ns
   * - sw_strobe, sw_bcid, sw_frame
     - core_clk
     - in
     - 3.3 ns
     - 4.4 ns
   * - cand_strobe, cand_bcid, cand_error, cand_frame
     - core_clk
     - out
     - 3.0 ns
     - 4.2 ns
   * - ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_wdata,
       ahb_ready, hresetn
     - hclk
     - in
     - 8.0 ns
     - 8.0 ns
   * - ahb_readyout, ahb_resp, ahb_rdata
     - hclk
     - out
     - 8.0 ns
     - 8.0 ns
   * - scan_in[0] to [6], scan_out[0] to [6]
     - core_clk
     - in, out
     - 2.5 ns
     - 2.5 ns
   * - scan_in[7], scan_out[7]
     - hclk
     - in, out
     - 6.0 ns
     - 6.0 ns

As an example, an input of the base's big-wheel frame is due about 5.4 ns
(2.138 + 3.3 ns) after the edge at the block's ``core_clk`` pin at the slow
corner (run 014). In run 014 the port registers of ``core_clk`` lie within
0.170 ns of the mean at the slow corner, and those of ``hclk`` within
0.012 ns. ``core_rst_n`` is asynchronous and is bounded at 8.0 ns to its flops
with no hold check. ``test_mode`` and ``scan_en`` are static in each mode. In
scan shift every timed port has 10 ns at a period of 40 ns.

6 Drivers and loads
===================

The SDC of both modes assumes the drivers and loads below.

================================================  ==============================
Ports                                             Assumed
================================================  ==============================
Every input, the clocks included                  Driven by sg13g2_buf_4 (pin X)
cand_strobe, cand_bcid, cand_error, cand_frame    20 fF load
ahb_readyout, ahb_resp, ahb_rdata, scan_out       10 fF load
================================================  ==============================

Every port that switches has its own buffer inside the block (sign-off found
no port that meets logic without one in run 014). The Liberty views are
written from an SDC without ``set_driving_cell``, so that the top times its
own drivers against them.

7 Supply and IR drop
====================

The supply pins are the TopMetal1 straps of the block's grid, 2.2 um wide and
running north-south at a pitch of 100.8 um a net. VDD straps are centred at
x = 30.0 + 100.8 k (22 straps) and VSS straps 50.4 um east of them (21
straps). West of the notch's corner they run the full height, and east of it
from the south edge to the notch. The database of run 014 holds 55 VDD and 53
VSS pin shapes on them. The block uses no TopMetal2, which is free for the top
level to connect down to the straps anywhere along them.

Sign-off solves the block's static drop at the typical corner (1.2 V) with
the power of the workload run and an ideal supply at the TopMetal1 pins. The
worst drop of each rail of ``slc`` is given below. The top's drop from its
supply to these pins adds to these figures.

======  ==================  ====================  ======
Rail    slc, run 014        Worst point           Limit
======  ==================  ====================  ======
VDD     15.8 mV (1.31%)     (74.8, 1157.1)        3%
VSS     18.0 mV (1.50%)     (19.4, 653.6)         3%
======  ==================  ====================  ======

The workload draws 64.2 mW in run 014. The power and IR drop of ``slc_eco``
are not measured, because the ECO revision has no final database
(runs/016-corridor.rst).

8 Scan
======

In scan shift ``test_mode`` and ``scan_en`` are 1, every clock gate is open,
``core_rst_n`` bypasses its synchronizer and must be held high, and both
clocks run at 25 MHz. Chain k shifts from ``scan_in[k]`` to ``scan_out[k]``.
In functional operation ``test_mode`` and ``scan_en`` must be 0, and
``scan_out`` is then 0. The chains of run 014 are given below.

=====  ========  =====
Chain  Clock     Flops
=====  ========  =====
0      core_clk  386
1      core_clk  387
2      core_clk  386
3      core_clk  387
4      core_clk  386
5      core_clk  387
6      core_clk  387
7      hclk      137
=====  ========  =====

The ECO scripts keep these chains flop for flop. The scan shift of the ECO
revision has not been run, because that revision has no final database
(runs/016-corridor.rst). In run 014 the scan shift passed through all
eight chains.

9 Resets
========

Both clocks must run while either reset is asserted. The resets and their
minimum lengths are given below. The reasons for the lengths are given in
section 9 of Small-wheel coincidence unit: ports, frames, registers and
tables.

===========  ============================================  ===============
Reset        In the block                                  Minimum length
===========  ============================================  ===============
core_rst_n   Asserted asynchronously, released through a   120 ns (6 hclk)
             two-flop synchronizer on core_clk. It also
             clears the first flop of a three-flop
             core-ready chain on hclk.
hresetn      Asserted asynchronously, taken without a      160 ns (8 hclk)
             synchronizer. The top must release it
             synchronously to hclk, because it is timed
             with the AHB-Lite inputs (8.0 ns).
===========  ============================================  ===============

When ``test_mode`` is 1 the core reset synchronizer passes ``core_rst_n``
directly.

10 Hand-off views
=================

``make views`` builds the views of each revision in a folder of its own.
The views of the base are built now, in ``build/views/slc/``
(``make views-slc`` builds them alone). Those of the ECO, in
``build/views/slc_eco/``, can be built only once the ECO's routed database
exists. Each folder holds the files below, where REV is the revision's
name. The corners are slow (1.08 V, 125 C), typical (1.2 V,
25 C) and fast (1.32 V, -40 C).

.. list-table:: Views of each revision
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - REV.gds
     - Layout of the routed block
   * - REV.lef
     - Abstract, with the L outline on the OVERLAP layer
   * - REV_slow.lib, REV_typ.lib, REV_fast.lib
     - Timing models, each written in a session of its own from an SDC
       without set_driving_cell
   * - REV.v
     - Netlist
   * - REV_pwr.v
     - Power-aware netlist for LVS
   * - REV_slow.spef, REV_typ.spef, REV_fast.spef
     - Parasitics as sign-off extracts them
   * - REV_func.sdc, REV_shift.sdc
     - Stand-alone constraints of each mode, with the budgets as numbers
   * - REV_pin_order.txt
     - Pin order and layer on each edge
