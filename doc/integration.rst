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
um from the south-west corner of the die. The routed figures below
(clock arrival, IR drop, power, the ECO's cell count and the timing of
``slc_frame``) are those of run 024, the clean run of release 1.2 (commit
``62009be``, runs/024-release-12.rst); the rest are those of run 019, the
clean run of release 1.0 (commit ``0f9f019``, runs/019-clean-run.rst),
where a table names its run. Releases 1.0 to 1.2 have the same
floorplan, pins and pin order.

2 Revisions
===========

The block ships in four revisions. The base ``slc`` is the routed block of the
full flow. The pin-move ECO ``slc_eco`` is made on the base database for the
top level's revised floorplan, in which the receiver's ports face west.
The ECO moves the ``sw_*`` pins, pulls their input buffers and hold delay
cells after them, puts antenna diodes beside the port registers that lie
far from their new pins, and repairs on sign-off's extraction: the
small-wheel trees, and the base paths that the moved nets' new wires slow
by coupling (sizing and buffering only; registers, macros and the clock
tree stay as they are). The base was prepared for it: the notch is
narrower than half the box, which widens the corridor below it, through
which every moved net runs (runs 015 and 016). The slot-order revision
``slc_frame`` is made on the final database of ``slc_eco`` from the same
run, and changes only the field order of the output slots and the wiring
that carries it (section 11). The quality-1 veto revision ``slc_qual`` is
made on the final database of ``slc_frame`` from the same run, and adds the
veto of bits 3:2 of COIN_REQ (section 5.1 of Small-wheel coincidence unit:
ports, frames, registers and tables) from the base's spare cells, with wiring
changes only (sections 8.3 and 8.4 of Small-wheel coincidence unit:
specification). The differences between the revisions are given below.

.. list-table:: Differences between the revisions
   :header-rows: 1
   :widths: 16 16 28 20 20

   * - Item
     - slc
     - slc_eco
     - slc_frame
     - slc_qual
   * - Small-wheel pins (``sw_*``)
     - Notch's north-facing edge, Metal2
     - Notch's east-facing edge, Metal3
     - As ``slc_eco``
     - As ``slc_frame``
   * - ``sw_*`` input budget
     - 3.3 ns
     - 4.4 ns
     - 4.4 ns
     - 4.4 ns
   * - ``cand_*`` output budget
     - 3.0 ns
     - 4.2 ns
     - 4.2 ns
     - 4.2 ns
   * - Output slot layout
     - pT code in bits 11:8 of a slot
     - As ``slc``
     - pT code in the top bits (section 11.1)
     - As ``slc_frame``
   * - COIN_REQ bits 3:2
     - Read 0, writes ignored
     - As ``slc``
     - As ``slc``
     - Q1_VETO, read and write, reset 0: software writes 0 to them unless it
       means to veto, and a read-back check compares bits 3:0
   * - Standard cells added, resized or moved
     - None
     - Against the base, run 024: 545 by sign-off's frozen check (limit 2,000): 30 added, 0 removed, 9 resized, 506 moved; 1,298 nets rerouted. The frozen check leaves out the antenna diodes: with the 222 added and 11 moved, 776 of 2,000; the own count of cells with a function is 543 (504 moved) (scripts/eco_changes.py, runs/eco/cell_changes.txt)
     - None against ``slc_eco`` (limit 0, section 11.3)
     - None against ``slc_frame`` (limit 0); no signed-off figure yet
   * - Sign-off
     - Runs 019 to 022 and 024, SIGNOFF PASS
     - Runs 019 to 022 and 024, SIGNOFF PASS
     - Runs 022 and 024, SIGNOFF PASS
     - Not signed off yet

Everything else is to be identical in ``slc`` and ``slc_eco``: the function (the
ECO must be proved equivalent to the frozen RTL), the eight macros and their
places, the clock-tree cells (buffers and gates), the scan chains, the pins
on the west and south edges, the supply pins and every other budget. Only the
``sw_*`` pins, the cells on their paths and the two budgets above differ, and
no flop is added. Sign-off's frozen check of ``slc_eco`` compares its final
database with the base's and finds ports, logic (sizes and buffers aside),
clock-tree cells, pins other than ``sw_*``, pin order and outline
unchanged (runs 019 to 024).

3 Pins
======

The committed file ``handoff/slc_pin_order.txt`` gives the order and layer
of the base's pins on each edge. ``scripts/pin_order.tcl`` writes it from the
routed database, ``handoff/slc_eco_pin_order.txt`` from the ECO's and
``handoff/slc_frame_pin_order.txt`` from that of ``slc_frame``, whose pins
are those of ``slc_eco``. The signal pins of each edge are counted below,
for the ECO as its script places them.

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
handoff/ and held to its layout by sign-off (run 019). Signal pins are 0.2 x 1.0 um on Metal2 and
1.0 x 0.2 um on Metal3.

4 Clocks
========

Each clock has one tree from its pin on the south edge. Neighbours budget
against the insertion delays below, measured over every sink (SRAM clock pins
included) on the extracted final database without derates. The mean arrival
is sign-off's mean over the registers of the clock, which the port budgets
count from (section 5). The typical corner's earliest and latest sinks are not
measured. The figures of ``slc`` are given below.

.. list-table:: Clock arrival at the sinks, run 024 (ns)
   :header-rows: 1
   :widths: 14 12 24 24 26

   * - Clock
     - Corner
     - Earliest / latest, slc
     - Earliest / latest, slc_eco
     - ECO minus base
   * - core_clk
     - slow
     - 2.054 / 2.486
     - 2.060 / 2.505
     - +0.006 / +0.019
   * - core_clk
     - fast
     - 0.873 / 1.113
     - 0.875 / 1.122
     - +0.002 / +0.009
   * - hclk
     - slow
     - 0.532 / 0.599
     - 0.532 / 0.599
     - +0.000 / +0.000
   * - hclk
     - fast
     - 0.218 / 0.248
     - 0.218 / 0.248
     - +0.000 / +0.000

The typical corner is not measured by the own check. Sign-off's mean
arrival over the registers of ``core_clk``, which the port budgets count
from, is 2.196 ns in the base and 2.205 ns in the ECO at
the slow corner (run 024). The ECO leaves the clock-tree cells as they are; its
arrivals differ only through the wires beside the clock nets.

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

``slc_frame`` has the budgets of ``slc_eco``.

As an example, an input of the base's big-wheel frame is due about 5.5 ns
(2.196 + 3.3 ns) after the edge at the block's ``core_clk`` pin at
the slow corner (run 024). Sign-off's port skew figure reads 0.290 ns in
the base and 0.300 ns in the ECO (run 024). ``core_rst_n`` is asynchronous and is bounded at 8.0 ns to its flops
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

Every port that switches has its own buffer inside the block (sign-off's
electrical check found no port that meets logic without one in run 019). The Liberty views are
written from an SDC without ``set_driving_cell``, so that the top times its
own drivers against them.

7 Supply and IR drop
====================

The supply pins are the TopMetal1 straps of the block's grid, 2.2 um wide and
running north-south at a pitch of 100.8 um a net. VDD straps are centred at
x = 30.0 + 100.8 k (22 straps) and VSS straps 50.4 um east of them (21
straps). West of the notch's corner they run the full height, and east of it
from the south edge to the notch. The databases of both revisions hold 55
VDD and 53 VSS pin shapes on them. The block uses no TopMetal2, which is free for the top
level to connect down to the straps anywhere along them.

Sign-off solves the block's static drop at the typical corner (1.2 V) with
the power of the workload run and an ideal supply at the TopMetal1 pins. The
worst drop of each rail of ``slc`` is given below. The top's drop from its
supply to these pins adds to these figures.

.. list-table:: Static IR drop, run 024
   :header-rows: 1

   * - Rail
     - slc
     - slc_eco
     - Worst point (slc)
     - Limit
   * - VDD
     - 13.7 mV (1.15%)
     - 13.9 mV (1.16%)
     - (48.9, 1157.2)
     - 3%
   * - VSS
     - 14.4 mV (1.20%)
     - 14.4 mV (1.20%)
     - (86.8, 653.6)
     - 3%

The workload draws 52.0 mW in the base and 53.2 mW in the ECO and in
``slc_frame`` (run 024; release 1.1: 63.2 and 64.6 mW). The top's own drop from its supply to the TopMetal1 pins
adds to these figures, within the chip's budget.

8 Scan
======

In scan shift ``test_mode`` and ``scan_en`` are 1, every clock gate is open,
``core_rst_n`` bypasses its synchronizer, ``core_rst_n`` and ``hresetn`` are
both held high, and both clocks run at 25 MHz. Chain k shifts from ``scan_in[k]`` to ``scan_out[k]``.
In functional operation ``test_mode`` and ``scan_en`` must be 0, and
``scan_out`` is then 0. The chains of run 019 are given below.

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

The ECO keeps these chains flop for flop, and ``slc_frame`` leaves every
scan connection as it is. In run 019 the scan shift through all eight
chains passed on the final netlist of the base and passed on that of the
ECO.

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
The views of the base are in ``build/views/slc/`` (``make views-slc``
builds them alone), those of the ECO in ``build/views/slc_eco/``
(``make views-slc_eco``), those of ``slc_frame`` in
``build/views/slc_frame/`` (``make views-slc_frame``) and those of
``slc_qual`` in ``build/views/slc_qual/`` (``make views-slc_qual``). Each needs its
revision's sign-off run first, which ``make signoff`` makes. Each folder holds the files below, where REV is the revision's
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

11 Slot-order revision slc_frame
================================

``slc_frame`` serves a central-trigger serializer that takes each output
candidate with its pT code in the top bits, so that it can compare slots
without unpacking them. It is a metal-only ECO on the final database of
``slc_eco`` from the same ``make signoff`` run, and the four revisions are
built, signed off and released together. How the change is made
and checked is given in section 8 of Small-wheel coincidence unit:
specification.

11.1 Ports
----------

Only the layout of the output slots changes at the ports. The place of each
slot in ``cand_frame``, the slot order and the empty-slot rule stay as they
are, and the bits of each field in each revision are given in section 3 of
Small-wheel coincidence unit: ports, frames, registers and tables. Port
names, widths and directions, the timing budgets, the pins and the pin
order are those of ``slc_eco``. A receiver
must unpack the slots in the layout of the revision that it is connected to.

11.2 Masks
----------

No cell is added, removed, resized or moved against ``slc_eco``, and signal
wires run on Metal2 to Metal5 with Metal1 at the cell pins. The layers that
may change are given below. The exact list of changed masks comes from the
run: Metal1 to Metal5 and Via1 to Via4 change, and TopVia1, TopMetal1 and every base layer are the same (scripts/mask_changes.py, runs/frame/mask_changes.txt).

.. list-table:: Layers of slc_frame against slc_eco
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - slc_frame
   * - Every base (FEOL) layer
     - Unchanged, held by sign-off's frozen check (base_layers)
   * - Metal1 to Metal5, Via1 to Via4
     - May change, on the 76 reconnected nets and on the neighbouring nets
       that the detailed router reworks
   * - TopVia1, TopMetal1
     - Unchanged. TopMetal1 is held by the frozen check (layers), and
       TopVia1, which carries only the grid's via stacks, is the same by
       the mask comparison.
   * - TopVia2, TopMetal2
     - Not used by the block

Sign-off's frozen check also holds the ports, the clock tree, the pins, the
pin order and the outline against ``slc_eco``. The clock-tree difference of
``slc_frame`` against ``slc_eco`` showed none in run 022 (every insertion
delay and skew the same to the picosecond). In run 024 the latest
``core_clk`` sink arrives 4 ps earlier at the slow and the fast corner
(2.501 against 2.505 ns, 1.118 against 1.122 ns) and the skew is 5 and
4 ps lower: the detailed router of the change reworked the wires of 20
clock nets, among them the trunk net ``clknet_2_0_0_u_align.bw_clock`` on
that sink's path, which came out 45 ohm and 1.7 fF lighter (section 8.2 of
Small-wheel coincidence unit: specification).

11.3 Timing
-----------

The figures of ``slc_frame`` at its sign-off are given below.

.. list-table:: Sign-off of slc_frame, run 024
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - slc_frame
   * - Setup, func, slow
     - 0 ns or more
     - +0.048 ns
   * - Hold, func, fast
     - 0 ns or more
     - +0.068 ns
   * - ``cand_*`` setup slow, hold fast
     - 4.2 ns output budget
     - +2.605 ns, +0.157 ns
   * - DRC, LVS, antennas
     - No DRC, LVS clean, no antenna
     - 0 DRC, LVS clean, no antenna violation
   * - Cells added, removed, resized or moved
     - 0
     - 0
   * - Nets rerouted
     - No limit
     - 110 (76 reconnected)

11.4 Hand-off views
-------------------

The views of ``slc_frame`` differ from those of ``slc_eco`` as given below.

.. list-table:: Views of slc_frame against slc_eco
   :header-rows: 1
   :widths: 40 60

   * - File
     - Against slc_eco
   * - slc_frame.gds
     - Differs in Metal1 to Metal5 and Via1 to Via4 (section 11.2)
   * - slc_frame.v, slc_frame_pwr.v
     - Differ in the D connections of the 76 ``cand_frame`` registers
       alone (76 lines each)
   * - slc_frame_slow.spef, slc_frame_typ.spef, slc_frame_fast.spef
     - Differ on the 76 reconnected nets and the 31 that the router reworked
   * - slc_frame_slow.lib, slc_frame_typ.lib, slc_frame_fast.lib
     - Arc values move by 0.037 ns at most at the slow corner (clock to
       ``cand_frame[58]``, whose output wire the router reworked), 0.021
       ns typical and 0.011 ns fast
   * - slc_frame.lef, slc_frame_func.sdc, slc_frame_shift.sdc
     - The same but for the revision's name
   * - slc_frame_pin_order.txt
     - The same but for the database path in its header
