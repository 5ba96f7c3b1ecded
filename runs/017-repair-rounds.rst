==========================================================
Run 017: repair rounds of the pulled base, and their cause
==========================================================

The clean run of commit ``cd1c857`` (``make signoff THREADS=8
SIGNOFF_ARGS=--record``, empty build folder, started 00:39 on 25 December)
had finished stages 1 to 5_2 when its session ended in stage 5_3
(runs/016-corridor.rst). The same command was started again at 01:24 in
the same folder on commit ``7e5899d``, whose changes after ``cd1c857`` are
documents only. The stages are stamped by the content of their inputs, so
it went on at stage 5_3 with the databases of stages 1 to 5_2 unchanged.
Nothing of this run is signed off.

1. First repair round (stage 5_3)
=================================

.. code-block:: text

   figure                               run 014 (former floorplan)   this run
   setup before the round (slow, ext.)  -1.041 ns                    -1.667 ns
   TNS before the round                 -24.4 ns                     -81.1 ns
   hold before the round                -0.197 ns                    -0.163 ns
   repair: cells added, resized         171, 96                      157, 196
   nets routed again                    636                          952
   router violations, pass by pass      3,293, 638, 553, 16, 0       13,277, 4,076, 3,571,
                                                                     1,781, 1,013, 547, 455,
                                                                     311, 272, 167, 129, 84,
                                                                     ... 0 after 29 passes
   antenna rounds (nets over, reroute)  71, 3, 0                     74 (10 passes), 8 (5),
                                                                     1 (4)
   stage time                           956 s                        8,742 s
   setup after the round (slow, ext.)   -0.229 ns                    -1.180 ns
   TNS after the round                  -0.718 ns                    -13.941 ns
   hold after the round                 +0.010 ns                    +0.009 ns

The repair's own estimate ended at +0.010 ns with four endpoints short of
its 0.1 ns margin; once routed and extracted the same endpoint read -1.180
ns. The worst path is the same before and after the round: from a pass
register of sector A's match array through its best-segment logic to
``u_match_a.segment_q[10]_reg``, 8.7 ns of data path with the capture
clock 0.23 ns earlier than the launch.

2. Cause
========

The cells of that path, read from the databases (half-perimeter of each
cell's output net):

.. code-block:: text

   cell                    run 014 (6_final)           this run (5_3)
                           place          net (um)     place          net (um)
   pass_q[80]_reg          (1111, 730)    22.5         (938, 1168)    29.6
   g1                      (1129, 730)    32.8         (936, 1160)    175.9
   g3                      (1139, 718)    13.3         (847, 1176)    43.9
   g8                      (1137, 707)    30.1         (872, 1194)    64.6
   g12543                  (1133, 707)    6.7          (613, 1176)    170.3
   g12544                  (1140, 707)    79.7         (776, 1168)    229.4
   g12602                  (1156, 650)    43.0         (716, 1198)    191.2
   g12603                  (1159, 643)    3.8          (638, 1312)    110.9
   g12633                  (1169, 639)    57.2         (585, 1251)    60.2
   g12639                  (1183, 612)    42.7         (566, 1247)    101.6
   g12647                  (1191, 593)    10.9         (493, 1240)    56.9
   g12694                  (1198, 601)    33.4         (538, 1259)    119.2
   g12714                  (1193, 559)    14.8         (563, 1266)    116.8
   g12715                  (1204, 563)    1.9          (468, 1289)    91.6
   g12782                  (1201, 541)    24.4         (516, 1213)    30.3

In run 014 global placement kept the best-segment logic in a block of
about 120 x 200 um south of the corner. Stage 3_1 now moves each of those
cells to the mean place of its neighbours north of the corner; the
neighbours of the best-segment logic are the comparators spread over the
whole width of channel A, so the logic is strung out over 470 um along
the foot of channel A, and its nets are several times longer. Over all of
``u_match_a``'s nets the change is small (963,693 against 929,233 um of
half-perimeter, 2,605 against 2,476 nets over 100 um): the loss sits on
the one cone whose depth leaves no room for wire.

The same foot of channel A is where the repair adds its cells. A debug run
of the round's detailed routing from the same start, stopped after two
passes, wrote 4,076 markers; 2,261 lie in the 200 x 100 um at x 400 to
600, y 1,200 to 1,300, and 801 in x 800 to 1,000, y 1,100 to 1,200, both
in the band of the strung-out cells. The placement estimate with which the
repair sizes the nets it changes does not see the detours the router
takes there, which is why the estimate of +0.010 ns became -1.180 ns.

3. Probes
=========

Two short probes on this run's placed database (stage 3_place), each
read with the placement estimate:

- ``improve_placement`` on the whole block shortened the half-perimeter by
  8.2% but moved the placement buffers of long nets next to their drivers:
  setup went from +0.021 to -2.292 ns (an SRAM address path). With every
  cell outside sector A locked it shortened it by 1.4% and setup read
  -0.162 ns. Neither gathers the best-segment logic again; not taken.
- Placing the pulled cells again with global placement, every other cell
  fixed and a placement blockage south of the corner, diverged (GPL-0305)
  with a blockage over the whole south half and with one over the area the
  cells came from: with 98% of the cell area fixed, the placer's density
  target cannot be met anywhere. Not taken.

4. Second repair round (stage 5_4)
==================================

Stage 5_4 started from -1.180 ns. Its repair on the extraction read +0.101
ns (estimate) with 49 cells added and 52 resized, and 332 nets went to be
routed again. The router read 11,427, 4,329, 3,595 and 1,897 violations
after four passes (11, 18, 11 and 8 minutes), the same pattern as stage
5_3 with a third of its nets. The run was stopped at 04:45 in the fifth
pass: the first round had gained 0.49 ns of the 1.67, each round's
reroute took over an hour, and the repair's estimate was 1.2 ns from the
routed result, so the two rounds left could not be expected to close it.
Stages 5_5, the final database, both sign-offs and the ECO did not run
on that base.

5. The narrower notch without the pull
======================================

The pull was made to free the corridor for the ECO; the narrower notch of
commit ``80269c4`` adds 134 Metal2 and Metal4 tracks across the corner's
line on its own. A build with the notch and without the pull (the call of
the pull left out of stage 3_1, all else as ``7e5899d`` plus the global
route fix below) on an empty build folder, 6 threads, answers whether the
notch alone leaves the ECO room and lets the base close:

.. code-block:: text

   figure                              run 014     pulled (cd1c857)   notch only
   nets across the corner's line, CTS  686         519                612
   setup WNS at the clock tree (flow)  -0.036      -0.049             -0.015
   setup WNS at global route (flow)    -0.348      -0.411             +0.016
   TNS at global route                 -0.869      -2.466             0
   stage 5_2 passes, time              7, 834 s    5, 932 s           8, 975 s
   setup before 5_3 (sign-off ext.)    -1.041      -1.667             -0.870
   hold before 5_3                     -0.197      -0.163             -0.163
   stage 5_3 time                      956 s       8,742 s            715 s
   setup after 5_3                     -0.229      -1.180             -0.250
   TNS after 5_3                       -0.718      -13.941            -0.490

(The crossing counts are of one script run on the three clock-tree
databases, with the die's corner of each; run 016 gave 687 and 513 with
the core's.)

The ECO's first stage (eco/move.tcl, unchanged) on that build's stage 5_2
database, 6 threads: 448 input cells pulled to their pins, 502 cells and
851 nets open to repair, 450 cells added, moved or resized, 799 nets routed
again; detailed routing read 6,718, 1,571, 1,358, 353, 234, 215, 144, 105,
49, 11 and 0 violations after eleven passes, about 12 minutes. On run
014's base the same stage stopped at 1,166 after eleven passes (run 015).

The first trial route of that build ended without congestion, and the
router then writes no congestion report, which stopped stage 5_1 on the
missing file. The stage now takes a missing report as no net through a
macro unless the router warned of congestion (GRT-0115).

6. Repair rounds of the notch-only build
========================================

The notch-only build went on through the repair rounds, 6 threads:

.. code-block:: text

   round   repair's estimate   setup after routing   TNS       hold
   5_3     (log overwritten)   -0.250                -0.490    -0.066
   5_4     +0.102              -0.190                -0.253    +0.040
   5_5     +0.101              -0.159                -0.223    +0.048
   5_6     +0.113              -0.187                -0.211    +0.051
   5_7     +0.113              -0.206                -0.273    +0.051

(5_6 and 5_7 were added to the Makefile for this, commit ``f71837b``.)
From 5_5 on the worst path was the same, from ``u_align.segment_q[127]``
through sector B's match array to ``u_match_b.pass_q[102]``, where an
``sg13g2_a221oi_1`` drives a net of 339 um half-perimeter (77 fF, 1.57 ns).
Each round reported it repaired: 5_6 with one buffer, one resize and seven
pin swaps. Read with the placement estimate the path had +0.643 ns, with
the extraction -0.187 ns. On 455 sampled nets of the 5_6 database the
extraction read 1.166 times the estimate's wire capacitance at the slow
corner, 1.12 of which is sign-off's corner scale, which the estimate did
not apply. A pin swap changes no wire, but the repair then estimates the
net again, so the swaps fixed the path only on the estimate.

Commit ``1f37c32`` scales the estimate's wire capacitance at each corner by
sign-off's corner scale and lets the repair swap no pins. Two rounds of the
changed script, run by hand from the 5_6 database, 6 and 4 threads:

.. code-block:: text

   round    estimate   cells             setup after routing   TNS      hold
   first    +0.036     4 added, 4 sized  -0.033                -0.033   +0.052
   second   +0.103     2 resized         +0.103                0        +0.052

The control round of the unchanged script on the same database (5_7)
read -0.206 ns. The build's rounds were then started again from its 5_2
database with the changed script (all five rounds, since the script is an
input of each).

7. Sign-off of the notch-only build's final database
====================================================

``signoff run signoff/slc.toml --out build/signoff/slc -j 6`` on the final
database after the five rounds of the former script (setup -0.206 ns),
run by hand, not through ``make signoff``, so the pin order that the
rebuilt check compares had not been written (its ERROR is of that):

.. code-block:: text

   ERROR rebuilt (pin order file not built); FAIL slack, 41 of 42
   PASS  design, size, structure, placement, grid, crossings, equiv,
         antenna, bench, electrical, parasitics, corners, macros,
         coverage, clocks, exceptions, constrained, sdc, gatesim,
         routing, rtl, power, ir

8. The ECO on a trial final base
================================

``make -o build/eco/0_base.odb build/eco/6_final.gds`` (6 threads) on a
copy of the notch-only build's final database after three rounds of the
former script (setup -0.159 ns), as a stand-in for the base's final
database; nothing of it can be signed off.

- First stage: 349 pins moved, 485 input cells pulled to their pins, 539
  cells and 888 nets open to repair, 45,786 cells frozen, 487 cells added,
  moved or resized, 836 nets routed again. Detailed routing: 5,982, 1,587,
  1,361, 486, 456, 352, 297, 283, 204, 153, 127, 70, 56, 56, 56 and 0
  violations after sixteen passes, the limit of the ECO's stages.
- Before the first repair round the block read -0.533 ns of setup (the
  stand-in base: -0.159 ns) and 79 antenna nets. The worst path is the
  base's, from ``u_window_a.g_capture[1].win_a_q[8]_reg`` through sector
  A's match array to ``u_match_a.pass_q[69]_reg``, +0.002 ns on the
  stand-in base; its nets read more capacitance after the stage's routing
  (0.035 to 0.054 pF on one, 0.098 to 0.102 and 0.072 to 0.078 on others)
  and the launch clock 42 ps later. Without the pull sector A's pass and
  best-segment logic stands south of the corner again, so its nets share
  the corridor with the moved nets. The ECO's repair touches only the
  small-wheel trees, so such a path stays.
- The repair round stopped twice on its own script: the drive buffers for
  the four small-wheel drivers over a limit were inserted after the freeze,
  and insert_buffer does not reconnect a frozen register's pin (ODB-1211,
  RSZ-3006); and the script looked the buffer up by the name it gave,
  while insert_buffer adds a number to it. Both are fixed in eco/repair.tcl,
  which now also scales the estimate and swaps no pins as the base's
  rounds do. The round then ran: 543 cells open, 8 cells added, moved or
  resized, 361 nets to route again.

9. Not done
===========

The rebuild of the notch-only build's rounds with the corrected estimate
(from its stage 5_2 database), its final database, the base's sign-off
through ``make signoff``, the ECO on that base and its sign-off, the own
checks and the views. The pull's procedures are still defined in
flow/global_place.tcl, their call left out, so that the stage's content,
and with it the stamps of the notch-only build, stayed as built; for the
same reason the scaling of the estimate is written out in both
flow/route_eco.tcl and eco/repair.tcl instead of once in flow/views.tcl.

10. Sign-off of the current base
================================

The notch-only build's rounds with the corrected estimate, from its stage
5_2 database, 8 threads:

.. code-block:: text

   round   cells                       nets rerouted   setup     TNS      hold
   5_3     (repair +0.101 estimate)    not read        -0.030    -0.030   -0.074
   5_4     28 added, 58 resized        160             +0.067    0        +0.050
   5_5 to 5_7: nothing to repair, input passed on

Its checkout was then brought to commit ``ebd5e9b``, whose inputs of every
base stage equal those the build used, and ``make signoff THREADS=6
SIGNOFF_ARGS=--record`` (started 06:32) rebuilt no stage before the GDS,
wrote the pin order, and ran the base's sign-off while the ECO's first
stage ran:

.. code-block:: text

   SIGNOFF PASS slc: 29 passed; not applicable: lock, frozen, levels,
   faults, record (runs/route/signoff.txt)
   setup func   +0.067 slow, +2.524 typ, +3.336 fast
   setup shift  +3.168 slow, +5.128 typ, +6.253 fast
   hold         +0.207 slow, +0.117 typ, +0.052 fast (both modes)
   ports        sw_* +1.374 setup slow, +0.052 hold fast;
                cand_* +3.573 setup slow, +0.391 hold fast
   IR drop      19.1 mV (1.59%); power 63.3 mW; 46,316 placed cells,
                603,116 um2 of cells; 0 DRC, LVS clean

The own checks on the same database (``make check-scan check-four-state
check-clock``, 4 threads) passed: eight chains shift (386 to 387 core
flops, 137 hclk), four-state 773 cycles on RTL and netlist with no unknown
output, core_clk 1.911 to 2.404 ns (skew 0.493) slow and 0.840 to 1.064 ns
(0.224) fast, hclk 0.578 to 0.592 and 0.237 to 0.248 ns
(runs/route/clock_tree.txt). ``make publish-route`` renewed the pictures
and excerpts in runs/route.

This is not one clean ``make signoff`` run: the build was made by several
invocations while the flow changed, in one folder started empty. The ECO's
first stage on this base (489 cells added, moved or resized, 838 nets
routed again) read 6,159, 1,574, 1,371, 401, 305, 244, 158, 154, 151, 151,
140, 85, 62, 27, 27, 27 and 2 violations, the last at the stage's pass
limit, and stopped
(FLW-0224), so the ECO's later stages, its sign-off and the ECO's checks
did not run; ``make signoff`` went on to the checks and views. The
base's views all built (GDS, LEF abstract, netlist and power netlist,
Liberty and sign-off's SPEF at each corner, both mode SDCs, whose setup
and hold read back equal to the mode SDC's, and the pin order); their
clock-to-output per corner is 0.936 to 3.175 ns slow, 0.592 to 2.003 ns
typical and 0.396 to 1.357 ns fast over 248 arcs. The run was stopped at
07:14 when it began the ECO's first stage again for the ECO's views.
