===============================================================================
spec.rst  Small-wheel coincidence unit: specification
===============================================================================

1 Design
========

The small-wheel coincidence unit ``slc`` is one flat block of a
radiation-tolerant muon trigger ASIC in IHP SG13G2. Each chip serves two of the
48 trigger sectors of one endcap side. Every bunch crossing (every third cycle
of the 120.24 MHz core clock) the block takes eight big-wheel candidates, four
a sector, and sixteen small-wheel segments. It looks up a window for each
candidate, tests the candidate against the segments of its sector and the
sector overlap, looks up a pT code, combines the two, and sends the four
highest candidates to the central-trigger serializer. A 32-bit AHB-Lite slave
on the 50 MHz fabric clock loads the tables and holds the configuration and
counters.

The ports, frames, registers and tables are given in Small-wheel coincidence
unit: ports, frames, registers and tables. This document gives the function,
the pipeline, the sizes, the floorplan, the clocking and the four revisions
in which the block is released.

2 Function
==========

2.1 Sectors and segments
------------------------

Candidates 0 to 3 belong to sector A and candidates 4 to 7 to sector B. A
candidate of sector A is tested against segments 0 to S-1, and a candidate of
sector B against segments 16-S to 15, where S is the parameter
``MATCH_SEGMENTS``. The sector overlap, the segments that reach all eight
candidates, is segments 16-S to S-1, so 2S-16 segments. S is 11 (section 5),
so sector A is tested against segments 0 to 10, sector B against segments 5
to 15, and segments 5 to 10 form the overlap.

2.2 Window test
---------------

The window word of a candidate is read from its sector's window map at entry
{roi, charge}. A segment passes threshold t (1 to 3) when all of the following
hold:

- its quality is not 0,
- \|eta - eta_c\| <= eta_hw_t,
- \|phi - phi_c\| <= phi_hw_t,
- \|angle - angle_c\| <= angle_hw_t.

eta, phi and their centres are unsigned. angle and angle_c are two's
complement. Each difference is exact, taken in one more bit than its operands,
and does not wrap. For example a segment angle of -1 (11111) against a centre
of 0 is at distance 1, and an angle of -16 against a centre of 15 is at
distance 31.

The thresholds need not be nested. The match level m of a candidate is the
highest t that some tested segment passes, or 0 when no segment passes any
threshold. The best segment is the segment that passes threshold m with the
highest quality, and of those the lowest index. Its index (0 to 15) is the
segment number in the frame, not its position in the sector.

2.3 pT code and coincidence
---------------------------

The pT code c of a candidate is code j of entry e of its sector's pT table,
where {e, j} = {roi[7:4], delta_r, delta_phi}. Threshold t is reached when
c >= PT_THR_t, and n is the highest reached threshold (0 when none is reached).
The output pt of a candidate follows the first row of the table below that
applies.

==========================================================  ===================
Condition                                                   Output pt
==========================================================  ===================
Error crossing, candidate not valid, or sector masked       0
COIN_REQ bit of the sector is 1 and m < n, with m = 0       0
COIN_REQ bit of the sector is 1 and m < n, with m > 0       PT_THR_m
Otherwise                                                   c
==========================================================  ===================

The rows hold as written when the thresholds do not rise (PT_THR_m can then
exceed c), and a cap to a PT_THR_m of 0 gives an empty slot. matched is 1 when
m > 0 and the output pt is not 0. segment is the best
segment when matched is 1 and 0 otherwise.

2.4 Ranking
-----------

The rank key of candidate i is {pt, matched, 7 - i}, so a higher pt wins, then
a match, then the lower candidate number. The keys are distinct. Output slot k
(0 to 3) takes the candidate with exactly k higher keys. A slot whose candidate
has pt 0 is empty and all its bits are 0. The order of the fields within a
slot is that of the interface, and it differs in ``slc_frame`` (section 8).

3 Pipeline
==========

The pipeline advances on a token that the accepted big-wheel strobe starts.
Every stage register is loaded once a crossing through a clock gate. A register
loaded at edge e holds its crossing until edge e+3 at the earliest, so each
stage register carries every field that a later stage reads, and nothing is
read more than three edges after its load. Copy 0 of a sector's window map and
pT table serves candidates 0 and 1 of the sector and copy 1 serves candidates
2 and 3. A copy is read at most twice a crossing, for the first candidate of
its pair in slot a and for the second in slot b, and is idle in the third
cycle. A slot reads its copy only when the sector is unmasked and the
candidate's valid bit is 1 in the big-wheel frame, and the capture register
of that slot is loaded only after such a read. An absent candidate leaves its
capture registers unchanged, which never reaches the ports, because the key
stage gives every candidate without valid a pT of 0. The skipped reads save
macro power at the workload (run 023).

The registers loaded at each core clock edge after the big-wheel strobe are
given in the table below.

====  =========================================================================
Edge  Registers loaded
====  =========================================================================
1     bw_q with the candidates, crossing number and configuration; sw_q holds
      the small-wheel frame (loaded at edge 1 or 0)
2     seg_q with the segments, alignment result; SRAMs take the slot a address
3     win_a_q and pt_a_q from the SRAM outputs; SRAMs take the slot b address
4     win_b_q and pt_b_q from the SRAM outputs; cand_q with roi, charge,
      valid, pT code select, crossing number and error
5     pair_q with the threshold bits of every pair and the segment qualities;
      code_q with the selected pT code of each candidate
6     best_q with the match level and best segment of each candidate
7     key_q with the output candidate fields and the rank key
8     Output frame, strobe, crossing number and error at the ports, after a
      one-cycle rank that counts, for each candidate, the higher keys
====  =========================================================================

The SRAM clock-to-output is 6.48 ns at the slow corner, so each DOUT pin
drives only its two capture flops (slot a and slot b) with no logic between,
and the capture flops are placed at the macro's pin edge. The small-wheel
frame is registered at the port (sw_q) and again at edge 2 (seg_q), so that
the ECO's 4.4 ns input budget leaves a full cycle for the pin-to-register
wire.

The latency is 8 cycles from the big-wheel strobe and at most 9 from the
small-wheel strobe, within the trigger budget of 9 cycles.

4 Clocks, resets and modes
==========================

The clocks are listed below with their periods by mode and their uncertainty
for setup and hold.

========  ========  ==============  =========  ==========  =========
Clock     Port      func period     shift      Setup unc.  Hold unc.
========  ========  ==============  =========  ==========  =========
core_clk  core_clk  8.3167 ns       40 ns      250 ps      50 ps
hclk      hclk      20 ns           40 ns      600 ps      50 ps
========  ========  ==============  =========  ==========  =========

``core_clk`` and ``hclk`` are asynchronous. Every signal between them crosses
in one of the following ways:

- the AHB request and acknowledge of a four-phase handshake, each through a
  two-flop synchronizer,
- the address, direction and write data held stable on the fabric side while
  the request is up, and the read data and response held on the core side
  while the acknowledge is up (qualified by the synchronized handshake),
- the core-ready level, which is cleared asynchronously by ``core_rst_n`` in
  the first flop of a three-flop chain on ``hclk`` and released through it.

The hold registers of the handshake have no reset, so a reset of one side
never changes a value that the other side may still sample. Each crossing path
is bounded by ``set_max_delay -ignore_clock_latency`` of 8.0 ns, below the
shorter of the two periods less the synchronizer's settling margin, with a
hold false path.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, both clocks run at 25 MHz, every clock gate is open, the
core reset synchronizer passes the reset pin, and ``core_rst_n`` and
``hresetn`` are both held high while the chains shift. Eight chains are
stitched by location: chains 0 to 6 on ``core_clk`` and chain 7 on ``hclk``,
and no chain mixes clocks or ends on the first stage of a synchronizer.

5 Size
======

The size of the match array is set by ``MATCH_SEGMENTS`` (8 to 16), which
changes the cell count and not the throughput. Each step of S adds four pair
comparators a sector, about 2,200 cells. The first synthesis gave the counts
below (cells after mapping to the slow library, buffers included).

======================  =========  =========  =========
Unit                    S = 8      S = 12     S = 16
======================  =========  =========  =========
u_match_a               10,305     14,477     19,229
u_match_b               10,095     14,604     19,302
u_rank                  2,602      2,668      2,602
u_align                 1,260      1,260      1,236
u_ptlut                 1,364      1,362      1,364
u_window_a, u_window_b  1,118      1,118      1,118
Control and top         2,161      2,142      2,146
Total                   28,905     37,631     46,997
======================  =========  =========  =========

The planned 12 comes out about 18% above the estimate of 32,000 cells, because
one pair comparator maps to about 250 cells. The measure of size is the logic
of the synthesized netlist, without the mapping buffers and tie cells, which is
the figure that sign-off holds against the planned size. The run of each
neighbouring value with the project's synthesis gave the counts below.

======  ==============  ===============
S       All cells       Without buffers
======  ==============  ===============
9       31,021          28,727
10      33,282          30,791
11      35,862          33,109
======  ==============  ===============

S = 11 is nearest the estimate (1,109 cells above it, against 1,209 below it
at S = 10), so ``MATCH_SEGMENTS`` is 11 and the overlap is 6 segments. The
placed count is higher, because every flop without a reset gets a tie cell on
its reset pin and repair adds buffers (section 6).

6 Floorplan, power grid and clock trees
=======================================

Coordinates are in um from the south-west corner of the die. The outline,
macros, channels and pins below are those of the current floorplan, with
the notch narrowed to the small-wheel pin row (run 016). Each routed
figure names its run: the IR drop and the clock trees' insertion delay
and skew are those of run 024, the clean run of release 1.2 (commit
``62009be``, runs/024-release-12.rst), and the cell counts those of run
019, the clean run of release 1.0 (commit ``0f9f019``,
runs/019-clean-run.rst). Releases 1.0.1 to 1.2 keep the floorplan and
pins; their routed figures are in the README and their records.

6.1 Outline
-----------

The core is sized from the synthesized netlist, after the synthesis buffers
are removed and the tie cells added, at the starting utilization of 46%. The
L keeps three quarters of a box that is 1.2 times as wide as tall, so its area
is 0.9 H\ :sup:`2` for a box height H. The notch takes the north half of the
box's height, and its width is as narrow as the base's row of small-wheel
pins on its north-facing edge allows; the width that half the box would
leave over widens the corridor below the notch, through which the pin-move
revision brings every small-wheel net (runs/015-eco-routing.rst). The
derivation with the figures of run 016 is given below.

=======================  ==========================================  ===============
Quantity                 Derivation                                  Value
=======================  ==========================================  ===============
Standard-cell area       Synthesized netlist                         426,261 um2
Macro area               Eight SRAMs                                 919,289 um2
L core area, target      (cells + macros) / 0.46                     2,925,108 um2
Box height H             sqrt(target / 0.9) = 1802.81, rounded up    1803.06 um
                         to 477 rows of 3.78
Box width                1.2 H = 2163.67, rounded up to 4,508        2163.84 um
                         sites of 0.48
Notch width              Two pT macros (833.28), their halo (40),    1049.76 um
                         the die margin and 2 um at the corner
                         (6.80), 349 pins at 0.48 (167.52) and 2 um
                         at the far end, rounded up to sites
Notch height             Half the height, rounded up to rows         903.42 um
L core area              Box less notch                              2,953,159 um2
Utilization              (cells + macros) / L core area              45.56%
Die                      Core with margins of 4.80 (x) and 3.78 (y)  2173.44 x
                                                                     1810.62 um
=======================  ==========================================  ===============

The margins are whole tracks, so that tracks and rows share one grid. The
notch's concave corner is at (1123.68, 907.20) on the die and (1118.88,
903.42) on the core. The die's bounding box is 3,935,274 um2, which is the
figure held against the outline goal of 3,940,000 um2. The L core is 1.0%
larger than the starting utilization asks, because the notch is narrower
than half the box. After routing, run 019's base held 46,296 standard
cells of 602,633 um2 by sign-off's count, and cells and macros
filled 51.5% of its L core; the ECO revision holds 46,611
cells of 604,794 um2.

6.2 Macros, channels and corridor
---------------------------------

The four window maps are stacked on the west edge from the south edge up,
and the four pT tables sit in the east part below the notch. Each macro is
placed so that its pin edge faces a channel, where the capture flops of its
DOUT pins are placed (section 3). Every macro has a halo of 40 um on each
side, from which the rows are cut. The macros are listed below. Each sits in its
wrapper as ``u_sram`` (``u_win_b1.u_sram`` for example).

==========  =====================  ==================  ======  ==================
Wrapper     Master                 Lower left          Orient  Pin edge faces
==========  =====================  ==================  ======  ==================
u_win_b1    512x64 (784.48 wide)   (4.80, 3.78)        MX      North, channel B
u_win_b0    512x64                 (4.80, 693.97)      R0      South, channel B
u_win_a1    512x64                 (4.80, 925.31)      MX      North, channel A
u_win_a0    512x64                 (4.80, 1615.50)     R0      South, channel A
u_pt_b0     512x32 (416.64 wide)   (1335.36, 360.74)   MX      North, pT channel
u_pt_b1     512x32                 (1752.00, 360.74)   MX      North, pT channel
u_pt_a0     512x32                 (1335.36, 712.08)   R0      South, pT channel
u_pt_a1     512x32                 (1752.00, 712.08)   R0      South, pT channel
==========  =====================  ==================  ======  ==================

Every macro is 191.34 um high. The window channels take what the column
leaves of the core height, with a gap of 40 um between u_win_b0 and u_win_a1,
so each is (1803.06 - 4 x 191.34 - 40) / 2 = 498.85 um high. The upper pT
pair is flush with the east edge and the notch, and the lower pair sits
160 um below it. The open areas of the core are given below.

=====================  ===================================  =====================
Area                   Place                                Size
=====================  ===================================  =====================
Channel B              Between u_win_b1 and u_win_b0        498.85 um high
Channel A              Between u_win_a1 and u_win_a0        498.85 um high
pT channel             Between the two pT pairs             160.00 um high
Corridor               x 829.28 to 1118.88, full height     289.60 um wide
Small-wheel corner     x 1118.88 to 1295.36, below notch    176.48 um wide
=====================  ===================================  =====================

The corridor runs from the west column's halo to the notch's corner. It
carries the north-south wiring between the channels and the east part, so
cells may fill at most 30% of it. The small-wheel corner, between the
corridor and the halo of u_pt_a0, is left free for the small-wheel port
registers.

Global placement leaves part of sector A's match array south of the
notch's corner, beside the rank: the pass registers and the best-segment
logic, about 1,140 cells in the corridor and the east part. Its pass bits
then cross the corner's line as well as the segments. Moving those cells
into channel A (runs 016 and 017) freed the line further, but it strung the
best-segment logic out along the foot of channel A and cost the base 1.2
ns of setup after routing, so it was left out again (commit ``753a9fa``).
The narrower notch alone leaves the pin-move revision its room: 612 nets
cross the line at the clock tree against 686 in run 014, on 134 more
Metal2 and Metal4 tracks, and the ECO's first stage routes the moved nets
clean on that base (runs 017 to 019).

6.3 Pins
--------

Signal pins are 0.2 x 1.0 um on Metal2 and 1.0 x 0.2 um on Metal3, spread
evenly on the track grid in the order given. Each big-wheel group sits at the
mouth of its sector's channel with candidate 0 of the sector at the north
end. The stretch of the south edge under the west column is left free,
because the lowest SRAM blocks the routing layers there. The pin sides of
both revisions are given below (the current floorplan, run 016).

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 26 26 22 26

   * - Pins, in order
     - Base
     - ECO
     - Pitch
   * - bw_frame[0] to [71]
     - West, Metal3, y 1172.2 to 1559.9, north to south
     - As the base
     - 5.46 um
   * - bw_frame[72] to [143], bw_strobe, bw_bcid[0] to [11]
     - West, Metal3, y 250.3 to 638.4, north to south
     - As the base
     - 4.62 um
   * - test_mode, scan_en, scan_in, scan_out, core_clk, core_rst_n,
       cand_strobe, cand_error, cand_bcid, cand_frame, hclk, hresetn,
       ahb_sel, ahb_write, ahb_ready, ahb_readyout, ahb_resp, ahb_trans,
       ahb_size, ahb_addr, ahb_wdata, ahb_rdata
     - South, Metal2, x 862.1 to 2116.3, west to east
     - As the base
     - 6.24 um
   * - sw_frame[0] to [335], sw_strobe, sw_bcid[0] to [11]
     - Notch's north-facing edge (y 907.20), Metal2, x 1127.0 to 1294.1,
       west to east from the concave corner
     - Notch's east-facing edge (x 1123.68), Metal3, y 909.30 to 1201.62,
       south to north from the concave corner
     - 0.48 um in the base, 0.84 um in the ECO

Buses run from bit 0 upwards within each group. In both revisions
``sw_frame[0]`` is the pin next to the concave corner and the order is the
same. Only the small-wheel pins differ between the revisions. The ECO's
small-wheel pins are those that the ECO script places, and the committed
pin order of each revision (handoff/) is held to its layout by sign-off
(run 019).

6.4 Power grid
--------------

The grid is one voltage domain with the nets VDD and VSS. The TopMetal1
straps drop to the Metal1 rails through via stacks. The SRAM supplies run
north-south on Metal4 inside each macro and are met by Metal5 straps over the
macro only, which connect up to TopMetal1, so that Metal5 stays free for
signals in the channels. The straps are given below.

==========  =========  ==========  ===========  =======================================
Layer       Width      Pitch       Direction    Extent
==========  =========  ==========  ===========  =======================================
Metal1      0.44 um    3.78 um     East-west    Every row (rails)
Metal5      2.00 um    20.0 um     East-west    Over each SRAM only, offset 4.0 um
TopMetal1   2.20 um    100.8 um    North-south  Full height west of the notch's corner,
                                                south edge to the notch east of it
==========  =========  ==========  ===========  =======================================

The TopMetal1 pitch is per net. VDD straps are centred at x = 30.0 + 100.8 k
(22 straps) and VSS straps 50.4 um east of them (21 straps). The wide pitch
keeps the via stacks to two per 100 um of row, which leaves most Metal2 to
Metal5 tracks to the signals. The TopMetal1 straps are the block's supply
pins, and TopMetal2 is left to the top level.

Sign-off solves the static drop at the typical corner (1.2 V) with the power
of the workload run (52.0 mW for the base and 53.2 mW for
the ECO in run 024; 63.2 and 64.6 mW in release 1.1) and an ideal supply at the TopMetal1 pins. The worst
drop of each rail is given below against the limit of 3%. The drop of
``slc_frame`` is that of the ECO.

.. list-table:: Static IR drop, run 024
   :header-rows: 1

   * - Rail
     - Base
     - ECO
     - Worst point (base)
     - Limit
   * - VDD
     - 13.7 mV (1.15%)
     - 13.9 mV (1.16%)
     - (48.9, 1157.2)
     - 36 mV (3%)
   * - VSS
     - 14.4 mV (1.20%)
     - 14.4 mV (1.20%)
     - (86.8, 653.6)
     - 36 mV (3%)

Both worst points lie at the west edge, at the mouths of channels A (VDD)
and B (VSS).

6.5 Clock trees
---------------

Each clock has one tree, built from its pin on the south edge (``core_clk``
at x 974.4, ``hclk`` at x 1548.5). The ``core_clk`` tree reaches 2,706 flops
and the 8 SRAM clock pins, and the ``hclk`` tree reaches 137 flops. Every
pipeline register group of ``core_clk`` is loaded through a clock gate
(``slc_icg``, an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``), as
listed below. ``hclk`` has no clock gates.

====================  =====  ===========================================
Unit                  Gates  Register groups
====================  =====  ===========================================
u_align               4      bw_q, sw_q, seg_q with the alignment result,
                             cand_q
u_window_a            4      Slot a and slot b capture of each copy
u_window_b            4      Slot a and slot b capture of each copy
u_ptlut               9      Slot a and slot b capture of each table,
                             code_q
u_match_a             2      pair_q, best_q
u_match_b             2      pair_q, best_q
u_rank                2      key_q, output frame
Total                 27
====================  =====  ===========================================

The tree builder clusters leaf sinks by at most 8 (the Liberty fanout limit)
within 100 um, puts a buffer every 300 um, and clusters the clock gates and
SRAM clock pins by at most 4 within 250 um. It does not see the macros and
balances gated against free branches coarsely, so the clock-tree stage then
trims the tree in the following steps:

1. A clock net with sinks on both sides of a macro stack is led round the
   stack through two ``sg13g2_buf_16`` beside it. The second of them, the
   far buffer, drives the sinks beyond the stack.
2. Where such a far buffer drives a single leaf buffer of at most 8 sinks,
   it drives those sinks itself and the leaf buffer is removed.
3. A far buffer whose sinks all lie along its channel, more than 300 um
   away, moves half way towards them.
4. A clock net with more than 8 loads is cut by location into groups of at
   most 8, each driven by an ``sg13g2_buf_8`` at its centre.
5. Each leaf buffer, one that drives only flops or SRAM clock pins, takes
   the smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``
   whose limit its load stays under (0.05, 0.10 pF), which keeps its slew
   near 0.1 ns at the slow corner.
6. A ``core_clk`` sink more than 0.05 ns later than the domain's 99th
   percentile moves to the nearest buffer of the same clock root within
   400 um that has room under the fanout limit and arrives inside the bulk.
7. A twig, a net that drives only leaf buffers, whose sinks all end more
   than 0.3 ns ahead of the latest sink while its own latest sink stays
   0.15 ns ahead of it, is delayed as a whole by an ``sg13g2_buf_4`` beside
   its driver, in up to three passes.
8. Every ``core_clk`` sink still more than 0.3 ns ahead of the latest is
   delayed through an ``sg13g2_buf_4``, one for each group of sinks within
   100 um, in up to four passes.
9. A trim buffer of step 8 whose load is under 0.025 pF becomes an
   ``sg13g2_buf_2``.

Steps 5 to 9 are there for power as much as for skew. The builder puts an
``sg13g2_buf_16`` at every level, and without them the tree needed about
900 trim buffers and drew 13.1 mW of the 63.2 mW of release 1.1. Steps 6
to 8 read clock wires at 0.6 ohm/um and 0.162 fF/um, which fits the
extracted slow corner of run 007. The platform's clock wire reads long
clock nets two to three times slower than their extraction, which would
leave far sinks untrimmed. The routed repair later puts an
``sg13g2_buf_8`` amid the sinks of any driver that leaves a clock pin over
150 ps of slew at the typical corner. The steps acted as below in run 019
(release 1.0, before steps 5, 7 and 9 existed) and in run 023.

====  ==============================  ===========================================
Step  Run 019                         Run 023
====  ==============================  ===========================================
1     16 clock nets led round the     20 clock nets
      macro stacks
2     1 leaf buffer removed           1 leaf buffer removed
3     12 far stack buffers moved      10 far stack buffers moved
4     4 clock nets split              4 clock nets split
5     none                            379 ``sg13g2_buf_4``, 72 ``sg13g2_buf_8``,
                                      29 ``sg13g2_buf_16`` leaves
6     5 late sinks moved (99th        17 late sinks moved (99th percentile
      percentile 2.333 ns)            2.404 ns)
7     none                            83, 45 and 5 twigs delayed
8     2,095, 797, 157 and 0 sinks     1,200, 646, 282 and 1 sinks delayed
      delayed (latest 2.345 ns)       (latest 2.417 ns)
9     none                            285 trim buffers made ``sg13g2_buf_2``
====  ==============================  ===========================================

The clock-tree cells of the base's final database of run 019 are listed
below, counted by the drivers of clock nets and by name. The ECO leaves
every one of them in place; sign-off's frozen check of ``slc_eco`` finds
the clock tree unchanged.

======================================  ==================  ======
Cells                                   Cell                Count
======================================  ==================  ======
Clock gates                             sg13g2_slgcp_1      27
Tree buffers                            sg13g2_buf_16       771
Long-wire buffer of the builder         sg13g2_buf_16       1
Delay buffers of the builder            sg13g2_buf_16       78
Buffers round the stacks (step 1)       sg13g2_buf_16       32
Fanout split (step 4)                   sg13g2_buf_8        10
Early-sink trim (step 6)                sg13g2_buf_4        907
Slew buffers of the routed repair       sg13g2_buf_8        6
Dummy loads of the builder              inverters, buffers  153
======================================  ==================  ======

Insertion delay and skew are measured by ``make check-clock`` over every
sink, SRAM clock pins included, on the extracted final database. It reads
sign-off's cell libraries and wire capacitance scaling (1.12 at the slow and
0.88 at the fast corner), without derates. The typical corner is not
measured. The results of both revisions of run 024 (release 1.2) are
given below against the limits of 2.7 ns insertion delay and 0.6 ns
skew; release 1.0 (run 019) read 1.912 to 2.409 ns and 0.497 ns for
``core_clk`` in the base at the slow corner.

.. list-table:: Insertion delay and skew, run 024 (ns)
   :header-rows: 1

   * - Domain
     - Corner
     - Sinks
     - Earliest / latest, base
     - Earliest / latest, ECO
     - Skew, base / ECO
   * - core_clk
     - slow
     - 2,714
     - 2.054 / 2.486
     - 2.060 / 2.505
     - 0.432 / 0.446
   * - core_clk
     - fast
     - 2,714
     - 0.873 / 1.113
     - 0.875 / 1.122
     - 0.240 / 0.247
   * - hclk
     - slow
     - 137
     - 0.532 / 0.599
     - 0.532 / 0.599
     - 0.066 / 0.066
   * - hclk
     - fast
     - 137
     - 0.218 / 0.248
     - 0.218 / 0.248
     - 0.030 / 0.030

Figures are in ns. In the base the SRAM clock pins arrive within
2.178-2.341 ns at the slow corner and within
0.944-1.009 ns at the fast one. ``hclk``'s skew rose from 0.015 to
0.066 ns because its leaf buffers are now sized by load and ``hclk`` is
not trimmed. The ECO's clock arrivals
differ from the base's only through the wires beside the clock nets
(runs/eco/clock_tree_difference.txt). Step 5 checks distance and not the
macros in between, so a sink it moves can hang on a buffer on the far side
of the pT macros.

6.6 Spare cells
---------------

The base carries banks of spare cells, so that a functional change after
tapeout needs new metal and via masks only. Each bank holds the cells below,
all ordinary masters of the kit, in two abutting rows: the flops in one row
and the gates with the tie cell in the row above (34 um by 7.56 um).

==================  ==========================  =====
Cell                Master                      Count
==================  ==========================  =====
Inverter            ``sg13g2_inv_1``            2
NAND2               ``sg13g2_nand2_1``          1
NOR2                ``sg13g2_nor2_1``           1
AND2                ``sg13g2_and2_1``           1
OR2                 ``sg13g2_or2_1``            1
XOR2                ``sg13g2_xor2_1``           1
MUX2                ``sg13g2_mux2_1``           1
AOI21               ``sg13g2_a21oi_1``          1
OAI21               ``sg13g2_o21ai_1``          1
Buffer              ``sg13g2_buf_2``            1
Scan flop, reset    ``sg13g2_sdfrbpq_1``        2
Tie high            ``sg13g2_tiehi``            1
==================  ==========================  =====

The bank's tie cell drives every input of its gates and the D and
``RESET_B`` pins of its flops, so the reset is held inactive. The flops'
clock pins are on ``core_clk`` ahead of every clock gate, so the tree
builder takes them as sinks of the free tree, and their scan pins are
stitched into the chains with the other flops (``SCE`` on ``scan_en``).
A spare flop that takes over a register therefore adds no clock sink and
keeps full scan. Outputs are left open. A spare flop that replaces a
gated register holds its value through a spare MUX2 selected by that
register's enable.

The banks total 686 cells, 2.1% of the base's 33,021 logic cells (run
024), with 98 flops. They are spread by region in proportion to the logic
that global placement puts there, which the floorplan fixes (run 024's
placement, counted without buffers and tie cells). The regions are boxes
between the macro halos, derived from the placed SRAMs and the corridor's
placement blockage, and are listed below.

=========  ================================  =============================  ===========  ====  =====
Region     Holds                             Box (um)                       Logic cells  Grid  Banks
=========  ================================  =============================  ===========  ====  =====
``a``      Channel A, match array A          (4.80, 1156.65) to             9,840        8x2   16
                                             (829.28, 1575.50)
``b``      Channel B, match array B          (4.80, 235.12) to              9,315        8x2   16
                                             (829.28, 653.97)
``r``      Rank unit, register file, AHB     (1118.88, 3.78) to             6,832        6x2   12
                                             (2168.64, 320.74)
``s``      Aligner's segment registers       (1118.88, 320.74) to           1,806        1x3   3
                                             (1295.36, 703.42)
``p``      pT channel, table capture         (1295.36, 592.08) to           962          2x1   2
                                             (2168.64, 672.08)
=========  ================================  =============================  ===========  ====  =====

Each region is cut into a grid of equal cells, and one bank is centred on
each, with its flop row on the row at or below the centre. No bank lies in
a macro halo, in the corridor, whose tracks the pin-move revision needs, or
in the small-wheel input strip, the 200 um of the small-wheel corner below
the notch's edge, where the port registers of the small-wheel pins sit.
The cells are named ``spare_<region><bank>_<cell>`` (``spare_a03_nand2``
for example). They are placed before global placement with a fixed status,
and the gates, tie cells and tie nets are marked do-not-touch, so that no
repair sizes, buffers or removes them. The flops are left unmarked,
because the tree builder cannot connect a do-not-touch sink and hold repair
must be able to buffer their scan inputs. An own check holds every spare
cell of each revision to its master, place and orientation.

The spares are not part of the RTL. They have no function, since their
outputs are open, so they lie outside every register and output cone that
equivalence and the rtl check compare in functional mode. In the RTL they
would have to be kept through synthesis by attributes and would then be
placed by the placer rather than on the grid. The flow therefore adds them
after scan replacement and the power grid (``flow/spares.tcl``). Sign-off's
structure, equivalence and rtl checks passed with no entry for them on
run 024's final netlist with the 49 banks added, and the configurations
carry none.

7 Timing budgets
================

Every target holds at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, and hold also holds at the fast corner. The port budgets are below,
counted from the mean clock arrival at the port registers.

======================  ===========  ===========
Interface               Base         ECO
======================  ===========  ===========
bw_* input delay        3.3 ns       3.3 ns
sw_* input delay        3.3 ns       4.4 ns
cand_* output delay     3.0 ns       4.2 ns
ahb_* input and output  8.0 ns       8.0 ns
======================  ===========  ===========

``slc_frame`` has the budgets of the ECO. The insertion delay of each clock
tree is at most 2.7 ns and its skew at most 0.6 ns over every sink, macro
clock pins included. The static IR drop is at most 3% of the supply on each
rail.

8 Revisions
===========

The block is released in the revisions listed below. They share the
function apart from the slot layout and the quality-1 veto, the macros and their places, the clock
trees and the scan chains. Each later revision is an ECO on the final
database of the one before it.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 14 26 60

   * - Revision
     - Made from
     - Change
   * - ``slc``
     - The RTL, by the full flow
     - The base (sections 3 to 7)
   * - ``slc_eco``
     - The final database of ``slc``
     - Pin move. The ``sw_*`` pins move to the notch's east-facing edge in
       their base order (section 6.3), with the tighter ``sw_*`` and
       ``cand_*`` budgets of section 7. Its repair adds, sizes and moves
       cells, and no flop is added.
   * - ``slc_frame``
     - The final database of ``slc_eco`` from the same run
     - Slot order. The fields of every output slot are reordered, with
       wiring changes only.
   * - ``slc_qual``
     - The final database of ``slc_frame`` from the same run
     - Quality-1 veto (section 8.3), built from the base's spare cells
       (section 6.6) with wiring changes only.

8.1 Slot order
--------------

The central-trigger serializer takes each output candidate with its pT code
in the top bits, so that it can compare slots without unpacking them.
``slc_frame`` therefore moves pt to the top bits of each slot and segment
to the bottom, as section 3 of Small-wheel coincidence unit: ports, frames,
registers and tables gives. The slot order, the empty-slot rule and every
other port stay as they are. In the
RTL the change is the slot assignment of the rank unit (``u_rank``).

The output frame registers are loaded through their clock gate, so the D
pin of each of the 76 ``cand_frame`` registers is fed directly by its slot
bit. In the netlist the change is therefore a permutation of those D inputs.
Every field moves, so each D pin is reconnected to the net of its new slot
bit. Each changed net is unrouted whole and routed again incrementally,
with the fill cells left in place. No cell is added, removed, resized or
moved, so only metal and via layers change. The scan connections (SCD
pins), the clock tree and every other register are untouched.

A field moves by up to 15 bits within its slot (segment). From each slot
bit's driving gate to the D pin that it feeds, the Manhattan distance is
127 um on average in ``slc_eco`` and 149 um after the change, 356 um at
most (run 022). The new D wires are therefore first tried
on a copy of the ``slc_eco`` database and read on sign-off's extracted slow-
and fast-corner timing before the revision is committed to. The limits are
those of ``slc_eco``, port budgets included. A setup, hold, antenna or DRC
miss caused by the new wires must be mended by wiring alone, because a cell
would break the metal-only rule. A miss that wiring cannot mend is recorded
with its cause.

8.2 Build and verification
--------------------------

A metal-only change holds only against the database that it starts from.
The four revisions are therefore built, signed off and released together
from one ``make signoff`` run, in which ``slc``, ``slc_eco`` and
``slc_frame`` are signed off again. This relies on the flow giving the same databases for one commit
at a fixed thread count, which holds since release 1.0.1 (run 020).
Sign-off's frozen check of ``slc_frame`` holds the ports, the clock tree,
the base layers, the pins, the pin order, the outline and TopMetal1 against
the final database of ``slc_eco``, and allows no cell to be added, removed,
resized or moved. That of ``slc_qual`` holds the same against the final
database of ``slc_frame``.
Metal5 is not held, because it carries signals that the detailed router
reworks beside the changed nets.

The released RTL, model, testbench and vectors stay as they are. The
slot-order change to the RTL, the model, the testbench and the four-state
bench is kept as patches, which make applies to a copy of the design. The
vector generator takes the slot layout from the model, so it needs no
patch, and the copy's vectors are written by the copy's generator. The
sign-off of ``slc_frame`` reads a design file for that copy, so that its
rtl, bench, gate-simulation and power checks read the new layout. Its equivalence
check proves the layout against the patched RTL synthesized again. The
released testbench must fail against the patched RTL.

The own checks of ``slc_frame`` are the scan shift through every chain,
the four-state run on the patched RTL and its netlist, and the clock-tree
figures against ``slc_eco``, which must be the same to the picosecond.
In run 024 the detailed router of the change reworked the wires of 20
clock nets that it was not asked to touch, among them the trunk net
``clknet_2_0_0_u_align.bw_clock`` on the path to the latest ``core_clk``
sink, which came out 45 ohm and 1.7 fF lighter and brought that sink 4 ps
earlier. The metal-only stages therefore hold the wiring of every clock net
as fixed while they route and stop if any of it has moved. New signal
wires can still pass beside and over clock wires. On a trial on run 024's
``slc_eco`` that left 30 clock nets with up to 2.1 fF more or less coupling
and the insertion delay and skew of both domains unchanged to the
picosecond (runs/025-clock-identity.rst).

8.3 Quality-1 veto
------------------

A segment of quality 1 is built from one detector layer group, and
``slc_qual`` lets each sector leave such segments out of its coincidence.
COIN_REQ gains the field Q1_VETO in bits 3:2, bit 2 for sector A and bit 3
for sector B. The fields of COIN_REQ (0x0008) in ``slc_qual`` are given in
the table below.

=====  ========  ======  =====  ===============================================
Bits   Field     Access  Reset  Function
=====  ========  ======  =====  ===============================================
1:0    COIN_REQ  RW      0x3    Coincidence required, bit 0 sector A
3:2    Q1_VETO   RW      0x0    Quality-1 segments vetoed, bit 2 sector A
31:4   none      RO      0      Read 0, writes ignored
=====  ========  ======  =====  ===============================================

While the Q1_VETO bit of a sector is 1, a segment of quality 1 passes no
threshold for the candidates of that sector. The first condition of the
window test (section 2.2) then reads that the quality is neither 0 nor 1.
Segments of quality 2 to 7 are tested as before, and the best segment is
chosen by its full quality among the segments that pass. The veto of one
sector does not act on the other, so an overlap segment of quality 1 can
pass for sector B and not for sector A. With both bits 0 the function is
exactly that of ``slc_frame``.

Q1_VETO follows the rule of every configuration field. A crossing uses the
value that the register holds in its cycle 0, also when a write lands while
crossings are in flight, so no crossing sees the old COIN_REQ with the new
veto. The match arrays read the veto in cycle 4, where ``pair_q`` loads at
edge 5. The next crossing can be accepted in cycle 3 and reload an edge-1
register at edge 4, so each bit is carried in two stages in the aligner. The
register and its stages are listed in the table below.

===========================  =======  ======================  ===============
Register                     Edge     Enable                  Loaded from
===========================  =======  ======================  ===============
``u_csr.q1_veto``            any      Write of COIN_REQ       AHB data 3:2
``u_align.q1_veto_q``        1        Accepted bw strobe      ``q1_veto``
``u_align.match_q1_veto_q``  2        Token of cycle 1        ``q1_veto_q``
===========================  =======  ======================  ===============

The register is reset to 0 with the core, and the two stages have no reset,
as the other configuration stages. The six flops are spare scan flops on the
free ``core_clk`` tree, each holding through a spare MUX2 selected by its
enable. They are the one exception to the clock-gated stage registers of
section 3. In each match array the veto clears bit 0 of a segment's quality
on the inputs of the comparators' "quality not 0" test only, with one gated
copy a segment (11 an array). The capture register ``quality_q`` keeps the
raw quality, because a cleared bit 0 would turn quality 3 into 2 and change
the best segment.

The workload vectors of ``slc_qual`` are written with COIN_REQ 0x5, so
sector A requires coincidence and vetoes quality 1 while sector B does
neither. With COIN_REQ 0x1 the generator gives the vectors of ``slc_frame``
bit for bit.

Note for software. Bits 3:2 of COIN_REQ take writes and read back from
``slc_qual`` on, where earlier revisions ignored them and read 0. A word
with either bit set now arms the veto of its sector, so software must write
0 to bits 3:2 unless it means to veto, and a read-back check must compare
bits 3:0.

8.4 Veto layout
---------------

``slc_qual`` is a metal-only ECO on the spare cells of ``slc_frame``'s
final database (``eco/qual/veto.tcl``). A spare is free while every input
is on its bank's tie net. The change takes the free spare of the needed
kind nearest its target, moves its inputs to functional nets and moves
loads onto its output. No cell is added, removed, resized or moved. The
parts of the change are given in the table below.

==========================  ========================  ======================================
Part                        Spares                    Connections
==========================  ========================  ======================================
Q1_VETO register, 2 bits    2 flops, 2 MUX2, 1 AND2   Enable register_write AND the index-2
                                                      write select of coin_req, data
                                                      ``wdata_q[3:2]``, reset from
                                                      ``coin_req``'s reset net
First stage, 2 bits         2 flops, 2 MUX2           Enable of the ``bw_clock`` gate
Second stage, 2 bits        2 flops, 2 MUX2           Enable of the ``check_clock`` gate
Read-back, bits 2 and 3     2 NAND2, 2 AND2           Index-2 term ANDed into one
                                                      active-low input of the NAND that
                                                      collects the read terms of the bit
Veto complement             1 inverter an array       From the second stage
Quality gates               11 an array, AND2 or      Bit 0 of the segment's quality and
                            MUX2, whichever is        the complement, into the segment's
                            nearer                    "quality not 0" gate in place of the
                                                      raw bit
==========================  ========================  ======================================

In the synthesized netlist the "quality not 0" test of a segment is one
OR3 or NOR3 an array, which placement puts beside the segment registers in
the small-wheel corner and the east part rather than in the channels. Its
paths to ``pass_q`` had 1.8 ns or more of setup slack in run 024, so a
gate up to several hundred um away costs no margin that the change needs.
The route holds the wiring of every clock net, as that of ``slc_frame``
does, so the trees keep their delays. Holding every routed net of
``slc_frame`` as well left shorts at the spares' and gates' pins that the
detailed router could not clear (run 026), so signal wires beside the
change may be reworked, and the setup family of the corridor (segment
registers to ``pass_q``) is judged on the trial's extracted timing.
