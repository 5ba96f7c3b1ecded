=====================================================
Run 016: corridor below the notch freed for the ECO
=====================================================

Run 015 found that the pin-move revision cannot be routed on the base of
run 014: all 349 moved small-wheel nets must cross the line of the notch's
corner west of it, where the base's own wires already took 714 of the
1,258 Metal2 and Metal4 tracks. This run changes the base's floorplan and
placement so that the line keeps room for them, and records the trial that
judged the change before the full rebuild.

1. What crossed the corner's line
=================================

The 688 signal nets of run 014's final database that cross the line
(runs/015-eco-routing.rst) were traced through buffers to the register or
gate that drives them and to their loads:

.. code-block:: text

   nets  driving unit (through buffers)
    291  u_align: 235 segment bits to u_match_a, the rest its own nets
    175  u_match_a: its own nets, comparators north and pass logic south
     79  u_window_a: window words to comparators south of the corner
     73  u_csr: SRAM and table access of sector A
     40  sw_frame pins of the base
     13  u_ptlut
     17  others (scan enable, big-wheel pins, SRAM outputs, reset)

Global placement had put 1,425 of sector A's 12,669 match-array cells south
of the corner (552 in the corridor below it, 871 in the east part): the pass
registers, the best-segment logic and some comparators. The cut through the
match array then carried the pass bits (4 x 11 x 3 plus 33 quality bits) on
top of the 231 segment bits. With the whole array north, only the segments
and its 24 outputs cross.

2. Change
=========

Two changes of the base, each judged on its own figures:

- Stage 3_1 moves every cell of ``u_match_a`` and ``u_window_a`` that
  global placement left south of the corner, and every placement buffer
  that drives only such cells, into channel A, each to the mean place of
  its neighbours there, nearest first. The strip of corridor beside
  ``u_win_a1``, between the corner and channel A, is left to wires; a first
  trial that let the cells stop there drew 42 nets over the macro beside it
  in the trial routes (against 1 in run 014) and overflowed there.
- The notch is as narrow as the base's row of small-wheel pins allows
  (1,049.76 um against 1,081.92), which widens the corridor by 32.16 um, or
  134 Metal2 and Metal4 tracks across the line. The die's bounding box does
  not change.

3. Trial
========

A trial build of the first change with a notch of 1,044.96 um (before the
pin row's start was moved east of the die's margin), on 8 threads, to
global routing, and the same stages of the full run below:

.. list-table:: Placement and global routing against run 014
   :header-rows: 1

   * - Figure
     - Run 014
     - Trial
     - Run 016
   * - Nets across the corner's line, after global placement
     - 626
     - 464
     - 470
   * - The same after the clock tree
     - 687
     - 521
     - 513
   * - Cells pulled into channel A
     - none
     - 1,313
     - 1,305
   * - Nets over a macro in the first trial route
     - 1
     - 1
     - 0
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Setup WNS at the clock tree (flow, slow)
     - -0.036 ns
     - -0.137 ns
     - -0.172 ns
   * - Setup WNS at global routing (flow, slow)
     - -0.348 ns
     - -0.138 ns
     - -0.314 ns

The counts are of nets with pins both north of the corner (west of it)
and south of it, read from the database at each stage; run 014's routed
count across the line was 688.

4. Full run
===========

Clean checkout of commit ``521e181``, empty build folder, 8 threads,
``make signoff SIGNOFF_ARGS=--record``, started at 21:14.

- Stages 1 to 5_1 as in the table above; 5_1 took 499 s (run 014: 230 s).
- Stage 5_2 (detailed routing of the whole block) ended with 0 violations
  after 20 passes and 3,509 s (run 014: 7 passes, 834 s). From pass 12 a
  single violation stayed for eight passes.
- Stage 5_3 (first repair round on sign-off's extraction) started from
  setup -1.575 ns and hold -0.194 ns (run 014: -1.041 and -0.197 ns; the
  worst paths now run inside sector A's match array, from the pass
  registers through the best-segment logic and from the segment registers
  to the pass registers). Its repair on the extraction reached +0.100 ns
  (estimate) with 171 cells added and 154 resized, and 840 nets went to be
  routed again. The detailed router then read 15,412, 8,720 and 7,311
  violations after three passes, about 15 minutes a pass, the last part
  of each on one thread (run 014: 3,293, 638, 553, 16, 0 in 956 s for the
  whole stage).

The fourth pass ended with 5,861 violations at 00:00, about 23 minutes
after the third. The run was stopped at 00:39 in the fifth pass, when the spread of
the pulled cells below replaced this placement. A clean run of ``cd1c857``
(``make signoff SIGNOFF_ARGS=--record``, 8 threads) was started then. Its
stage 5_2 routed the block clean after five passes in 932 s (18,599,
5,693, 5,329, 116, 0). Before its first repair round the setup read -1.667
ns and TNS -81.1 ns on sign-off's extraction, hold -0.163 ns (run 014:
-1.041, -24.4 and -0.197); the round's repair estimate reached +0.010 ns
with four endpoints left, 157 cells added and 196 resized, and its reroute
of 952 nets was in its first pass when this record was closed. The run
stops with the session; its finished stages stay in its build folder. Stages 5_4, 5_5, the final
database, the base's sign-off, the ECO and its sign-off did not run.

Cell area in 40 um bins, placed database (stage 3_4), the fullest bins:

.. code-block:: text

   run 014: 86%, 80%, 77%, 76%, 74% (east part, x 1160 to 1280, y 600 to 880)
   run 016: 107%, 104%, 97%, 97%, 93% (channel A, x 400 to 520 and
            840 to 920, y 1160 to 1280)

(A bin reads over 100% where cells that start in it reach into the next.)
The pulled cells stand at the mean place of their neighbours, so they
bunch at the foot of channel A beside the window capture registers, and
legalization packs them there. These crowded bins are the likely cause of
the slow detailed routing of stages 5_2 and 5_3, but that is not shown:
the router writes its markers only at the end of a stage, and neither
marker set of those passes was read.

A trial that then spread the pulled cells of each 20 um bin over 70% of its
row area to the nearest bin with room, up to 400 um away, lowered the
fullest placed bin to 93% and gave +0.034 ns of setup at the clock tree,
but -0.812 ns at global routing: cells moved far from their neighbours
drove long wires (a buf_1 with 0.263 pF in the worst sector A path). It was
not taken.

A second trial moved a cell of an over-full bin (75% of its row area) at
most three bins (60 um) away, by the offset between the bins, so that the
cells keep their order:

.. code-block:: text

   figure                         run 016    trial, reach 60 um
   cells moved by the spread      none       617
   fullest bin, placed            107%       91%
   fullest bin, clock tree        not read   101%
   nets across the corner line    513        513 (clock tree)
   setup WNS at the clock tree    -0.172     -0.049
   setup WNS, TNS at global route -0.314,    -0.411, -2.466
                                  -0.841
   global-route overflow          0          0

Detailed routing of the whole block (stage 5_2) on the trial's database
then read 18,607, 5,679, 5,299, 111 and 0 violations after five passes in
about 19 minutes, against 20 passes and 58 minutes in run 016 and 7 passes
and 14 minutes in run 014. The short spread is therefore in stage 3_1 from
commit ``cd1c857`` on; its base has not been routed further, and its
repair rounds have to recover the setup lost at global routing.

5. The moved nets on the new base
=================================

The ECO's first stage (eco/move.tcl, unchanged) was run on the routed
database of stage 5_2 of the full run, on 6 threads, to learn whether the
moved nets route before the base's repair rounds end. That database lacks
the repair buffers of stages 5_3 to 5_5, so it is not the ECO's start, and
nothing of it is signed off.

- 349 pins on the east-facing edge at x 1123.68 um, y 909.30 to 1201.62 um;
  531 input cells pulled to their pins; 585 cells and 934 nets open to
  repair, 45,889 cells frozen; 532 cells added, moved or resized and 881
  nets routed again.
- Detailed routing: 6,758, 1,766, 1,638, 335, 188, 124, 28 and 0
  violations after eight passes, 10 minutes; the stage took 809 s. On run
  014's base the same script stopped at 1,166 violations after eleven
  passes (runs/015-eco-routing.rst, attempt 3).

The same stage on the trial database with the spread of commit
``cd1c857`` (stage 5_2, clean after five passes): 529 input cells pulled,
530 cells added, moved or resized, 879 nets routed again, and 6,352, 1,646,
1,520, 214, 138, 126, 47 and 0 violations after eight passes.

Port slack after the first stage on run 016's database, read by the flow's timing view on that
stage's extraction, one corner at a time, with the ECO's budgets (sw_*
4.4 ns, cand_* 4.2 ns):

.. code-block:: text

   corner   sw_* setup   sw_* hold   cand_* setup   cand_* hold
   slow     +1.154       +0.644      +3.120         +0.409
   typ      +2.194       +0.347      +3.414         +0.237
   fast     +2.772       +0.191      +3.579         +0.142

The block's worst setup at that stage is -1.662 ns at the slow corner, the
base's own paths in sector A's match array before its repair rounds; the
ECO's repair touches only the small-wheel trees.
