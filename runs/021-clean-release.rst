=====================================
Run 021: clean build of release 1.0.1
=====================================

One call of ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit
``a8dd2f7``, in this repository with the lock beside it, from an empty
build folder, on 26 December on one 15-core machine (AMD EPYC, 47 GB).
From 04:15 a second clean build (run 022, the next release) ran on the
same cores, also at 8 threads, and before it a trial of that release's
ECO at 4 threads.

1. Against run 020
==================

Run 020 built ``6fae89c`` in two calls of make; the files that its
stages read are those of ``a8dd2f7`` but for a comment in
``flow/route_eco.tcl``. Each stage's output of this run was compared with
run 020's, byte for byte (``cmp``), and a GDS with ``strmcmp``:

.. code-block:: text

   flow/1_synth.v identical f63455f60fd9
   flow/2_1_floorplan.odb identical e37074d2db3c
   flow/2_2_scan.odb identical 039fdf73ca05
   flow/2_3_pdn.odb identical 87a35afa7331
   flow/3_1_global_place.odb identical 2b01a878f6c6
   flow/3_2_scan_stitch.odb identical f200a7e9cfe8
   flow/3_3_resize.odb identical 2d14b9ecded5
   flow/3_place.odb identical 3ca9a38d1130
   flow/4_cts.odb identical 522976893088
   flow/5_1_grt.odb identical fb1895b354f7
   flow/5_2_route.odb identical c0117579c093
   flow/5_3_route_eco.odb identical 713f0533c6af
   flow/5_4_route_eco.odb identical 2dabc11a0a1f
   flow/5_5_route_eco.odb identical d8c5e7bd1381
   flow/5_6_route_eco.odb identical d8c5e7bd1381
   flow/5_7_route_eco.odb identical d8c5e7bd1381
   flow/6_final.odb identical c6827041ac6a
   flow/6_final.def identical 2296cfec53ae
   flow/6_final.v identical e7429b2dce2e
   eco/0_base.odb identical c6827041ac6a
   eco/1_move.odb identical 62cbe53f3a09
   eco/2_repair.odb identical d6a38035e69e
   eco/3_repair.odb identical aa3fa27a0686
   eco/4_repair.odb identical aa3fa27a0686
   eco/5_repair.odb identical aa3fa27a0686
   eco/6_final.odb identical cc0681d62eda
   eco/6_final.def identical 44b08deaacfb
   eco/6_final.v identical 29d2d0337f1c
   flow/6_final.gds bytes differ, strmcmp: layouts equal
   eco/6_final.gds bytes differ, strmcmp: layouts equal

The SPEF files that stages write differ only in their ``*DATE`` line.
``scripts/db_compare.py`` was not needed, as no database differed. The
router's counts of the ECO's move stage were those of run 020 pass for
pass: 6,564, 1,612, 1,496, 489, 393, 358, 358, 356, 342, 318, 262, 104,
90, 78, 45, 27, 4, 4, 2, 2, 2, 0.

2. Sign-off
===========

.. code-block:: text

   slc      SIGNOFF PASS: 30 passed, lock compared; not applicable: frozen,
            levels, faults, record (written)
   slc_eco  SIGNOFF PASS: 31 passed, lock compared; not applicable: levels,
            faults, record (written)

The databases being run 020's, every figure is run 020's (section 4 of
its record): setup +0.112 / +0.029 ns and hold +0.052 / +0.054 ns at the
worst corners for slc / slc_eco, IR drop 1.62% / 1.63% on VDD, 63.2 /
64.6 mW, 553 cells added, removed, resized or moved by the ECO. The
record check wrote runs/signoff.csv with the same figures, so the file
did not change. The own checks passed on both revisions: scan shift
through every chain, four-state run, clock trees (core_clk 1.904 to
2.408 ns slow in the base, 1.915 to 2.424 in the ECO), the ECO's
clock-tree difference and pin-side check; the views of both were built.

3. Times
========

.. code-block:: text

   base stages   02:57 to 04:03, 66 min (5_2 928 s, 5_3 1,179 s)
   base sign-off 04:03 to 04:29, beside the ECO (ECO done 05:39)
   ECO stages    1_move 4,100 s, 2_repair 962 s, 3_repair 504 s,
                 4_repair 82 s, 5_repair 86 s, 6_final 72 s
   ECO sign-off  1,629 s
   whole call    3 h 19 min (02:57 to 06:15), 5.7 GB at most

The ECO's move stage took 4,100 s against 3,196 s in run 020, with run
022's base stages on the same cores; the budget of 300 minutes was not
approached.

4. Release
==========

``make publish-release`` (``signoff run --release`` for each revision,
one after the other, 7 threads) from this repository on the build:

.. code-block:: text

   SIGNOFF PASS slc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS slc_eco: 32 passed; not applicable: levels, faults

runs/route/release.txt and runs/eco/release.txt hold their check lines,
and runs/route/signoff.txt and runs/eco/signoff.txt the build's sign-off
lines. The pictures and excerpts of run 020 stand, as the databases are
the same.

5. Open
=======

- Sign-off's frozen figures leave the antenna diodes out, and its moved
  count (495) is 8 more than the own count of cells with a function
  (run 020, section 5).
