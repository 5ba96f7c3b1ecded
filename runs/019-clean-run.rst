============================================
Run 019: both revisions from one clean run
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clone of commit
``0f9f019`` with an empty build folder, started at 10:11 on 25
December; one invocation built every stage of both revisions, ran both
sign-offs, the own checks and the views. ``make publish-route
publish-eco`` then copied the pictures and excerpts to runs/route and
runs/eco.

1. Base
=======

.. code-block:: text

   5_1_grt        setup +0.016, TNS 0.000, hold -0.025
   5_3_route_eco  setup +0.048, TNS 0.000, hold -0.076 router 3744, 706, 624, 3, 0, 1260, 91, 76, 0, 19, 1, 7, 0; ECO: 168 cells added, 128 resized, 0 moved; 603 nets to route again
   5_4_route_eco  setup +0.098, TNS 0.000, hold +0.051 router 540, 145, 130, 0, 48, 4, 0; ECO: 19 cells added, 14 resized, 0 moved; 67 nets to route again
   5_5_route_eco  setup +0.098, TNS 0.000, hold +0.051; nothing to repair, input passed on
   5_6_route_eco  setup +0.098, TNS 0.000, hold +0.051; nothing to repair, input passed on
   5_7_route_eco  setup +0.098, TNS 0.000, hold +0.051; nothing to repair, input passed on
   6_final        setup +0.098, TNS 0.000, hold +0.051

2. ECO
======

.. code-block:: text

   1_move    setup -0.437, TNS -3.378, hold +0.017
        349 small-wheel pins on the east-facing edge at x 1123.68 um, y 909.30 to 1201.62 um
        485 input cells pulled to their pins
        275 antenna diodes at small-wheel loads more than 300 um from their driver
        762 cells added, moved or resized; 866 nets to route again
        router 7001, 1669, 1476, 540, 506, 439, 400, 221, 209, 209, 174, 151, 134, 111, 75, 18, 18, 18, 3, 0
   2_repair  setup -0.068, TNS -0.068, hold +0.058
        before the round: setup -0.437 ns, hold 0.017 ns, 5 drivers over a slew or capacitance limit, 9 antenna nets
        19 setup endpoints outside the small-wheel trees miss: 316 cells and 326 nets on their paths open to repair
        40 cells added, moved or resized; 84 nets to route again
        router 717, 223, 179, 0, 242, 49, 43, 23, 23, 11, 11, 5, 5, 2, 2, 1, 1, 1, 1, 1, 1, 1, 0, 17, 2, 0
        antenna round 1: 10 nets over the ratio
        antenna round 2: 1 nets over the ratio
        antenna round 3: 0 nets over the ratio
   3_repair  setup +0.007, TNS 0.000, hold +0.060
        before the round: setup -0.068 ns, hold 0.058 ns, 0 drivers over a slew or capacitance limit, 0 antenna nets
        1 setup endpoints outside the small-wheel trees miss: 23 cells and 24 nets on their paths open to repair
        1 cells added, moved or resized; 2 nets to route again
        router 124, 86, 81, 10, 10, 0
        antenna round 1: 0 nets over the ratio
   4_repair  setup +0.007, TNS 0.000, hold +0.060
        before the round: setup 0.007 ns, hold 0.060 ns, 0 drivers over a slew or capacitance limit, 0 antenna nets
        0 setup endpoints outside the small-wheel trees miss: 0 cells and 0 nets on their paths open to repair
        0 cells added, moved or resized; 0 nets to route again
        router 64, 64, 64, 10, 10, 0
        antenna round 1: 0 nets over the ratio
   5_repair  setup +0.007, TNS 0.000, hold +0.060
        before the round: setup 0.007 ns, hold 0.060 ns, 0 drivers over a slew or capacitance limit, 0 antenna nets
        0 setup endpoints outside the small-wheel trees miss: 0 cells and 0 nets on their paths open to repair
        0 cells added, moved or resized; 0 nets to route again
        router 65, 65, 65, 10, 10, 0
        antenna round 1: 0 nets over the ratio
   6_final   setup +0.007, TNS 0.000, hold +0.060

3. Sign-off
===========

.. code-block:: text

   slc      SIGNOFF PASS: 29 checks passed; not applicable: faults, frozen, levels, lock, record
   slc_eco  SIGNOFF PASS: 30 checks passed; not applicable: faults, levels, lock, record

   figure                  slc                         slc_eco
   setup func slow/typ/fast +0.098 / +2.534 / +3.342     +0.007 / +1.743 / +2.397
   setup shift              +3.177 / +5.134 / +6.256     +3.144 / +5.115 / +6.245
   hold func                +0.207 / +0.107 / +0.049     +0.226 / +0.135 / +0.059
   hold shift               +0.207 / +0.107 / +0.049     +0.226 / +0.135 / +0.059
   TNS                      0 at every corner and mode; 0 at every corner and mode
   sw_* setup slow, hold fast   +1.359, +0.049     +0.603, +0.068
   cand_* setup slow, hold fast +3.575, +0.390     +2.391, +0.385
   IR VDD                   19.4 mV (1.62%)      19.6 mV (1.63%)
   IR VSS                   16.4 mV (1.37%)      16.4 mV (1.37%)
   power                    63.2 mW                    64.6 mW
   placed cells             46,296                      46,611
   frozen (slc_eco)         26 added, 0 removed, 18 resized, 492 moved; 1,304 nets rerouted; disturbance 536

4. Own checks
=============

.. code-block:: text

   slc       scan: 8 chains (386, 387, 386, 387, 386, 387, 387; hclk 137)
             shift through the final netlist, 0 mismatches
             four-state: pass on the RTL and on the netlist
             clock: core_clk 1.912 to 2.409 ns (skew 0.497) slow,
             0.839 to 1.066 (0.227) fast; hclk 0.577 to 0.592 (0.015)
             slow, 0.237 to 0.248 (0.011) fast
   slc_eco   scan: the same 8 chains, 0 mismatches
             floorplan and pin sides: all rules pass, 349 small-wheel
             pins on the notch's east-facing edge in bus order from the
             concave corner
             clock, ECO minus base: core_clk +0.018 / +0.017 ns (earliest
             / latest, skew -0.001) slow, +0.011 / +0.005 (-0.005) fast;
             hclk +0.000 at both corners
   views     both revisions (make views): clock-to-output 0.936 to 3.175
             ns slow and 0.396 to 1.356 fast (slc), 0.936 to 3.166 and
             0.396 to 1.353 (slc_eco), 248 arcs; each mode SDC reads back
             the mode's setup and hold to 0.000 ps

The base's own checks and views were also run by hand on the same
database while the ECO was being built (a second clone of the commit whose
build folder links the base's), with the same results.

5. Times
========

.. code-block:: text

   base stages     synthesis 56 s, placement 135 + 152 + 47 s, tree 116 s,
                   global route 141 s, route 891 s, repair rounds 1,015,
                   615, 73, 67 and 72 s, final and GDS 58 s (about 1 h in all)
   base sign-off   run beside the ECO's build; "signoff 6619 s" is the
                   wait for both
   ECO stages      1_move 2,690 s, 2_repair 2,897 s, 3_repair 362 s,
                   4_repair 319 s, 5_repair 295 s, 6_final 48 s
   ECO sign-off    1,346 s
   whole run       10:11 to 13:28 (3 h 17 min), beside other runs on the
                   same 15 cores

6. Release
==========

Once run 019 had ended, ``signoff run signoff/slc.toml --release`` (4
threads, started while the ECO was being built) and ``signoff run
signoff/slc_eco.toml --release`` (8 threads) ran from this repository, with
the lock compared, on run 019's build, each into a folder of its own. The
repository then differed from ``0f9f019`` in documents, run records, the
publish target, runs/signoff.csv as run 019 wrote it, and the pending list,
emptied since no check of either revision fails:

.. code-block:: text

   SIGNOFF PASS slc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS slc_eco: 32 passed; not applicable: levels, faults

runs/route/release.txt and runs/eco/release.txt hold their check lines.
