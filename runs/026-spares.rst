=============================================
Run 026: spare cells, and the veto on them
=============================================

Trials and one make call of 27 December on one 15-core machine (AMD
EPYC, 47 GB), toward release 1.3: spare cells in the base, the clock
hold of run 025 in the slot-order route, and the quality-1 veto revision
``slc_qual`` built from the spares.

1. Spare cells judged at placement and after the tree
=====================================================

The spare stage (``flow/spares.tcl``, section 6.6 of the specification)
was first run on run 024's power grid, and the placement stages and the
tree after it at 4 threads. Its banks are shown green in
runs/place/registers.png of the full run below. Against run 024's
placement of the same netlist:

.. code-block:: text

   figure (3_place unless named)            run 024       with spares
   ---------------------------------------  ------------  ------------
   design area                              1,445,149     1,458,278 um2
   RUDY, mean over tiles off the macros     50.47%        50.73%
   RUDY tiles at 100% or more off macros    18,121        18,164
   worst setup, flow's view                 -0.012 ns     +0.058 ns
   after the tree: worst setup / hold       +0.015/+0.039 -0.232/-0.038 ns (one endpoint each)
   hold buffers inserted by the tree stage  546           416

The congestion maps show the same hot rows at the channels' mouths with
and without the spares, and the spares add 0.9% of cell area. A first
trial marked the spare flops do-not-touch after the tree: hold repair
then stopped with RSZ-3009 where a spare flop's scan input needed a
buffer, so the flops stay unmarked and an own check (``check-spares``)
holds every spare to its master, place and orientation instead.

2. The veto's netlist on the placed base
========================================

``eco/qual/veto.tcl`` was applied to that placed database and sign-off's
structure, equivalence and rtl checks were run against the veto RTL
synthesized again (base RTL with the veto patch): all three passed. With
the two arrays' veto bits swapped in the script, equivalence failed on
264 registers (``u_match_a.pass_q`` and others), so the check reads the
change. The "quality not 0" test turned out to be one OR3 or NOR3 a
segment and array, placed beside the segment registers in the
small-wheel corner and the east part, not in the channels; on run 024's
``slc_frame`` the paths through their quality-bit inputs had 1.80 to
3.98 ns of setup slack, so the gating spares are taken where they are
nearest (up to 664 um away).

3. The make call
================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit
``2486bec`` in a fresh clone beside the lock, with an empty build
folder, started at 02:26. That commit has the spares and the clock hold
of the slot-order route but not the veto revision, so the call builds
and signs off ``slc``, ``slc_eco`` and ``slc_frame``. Figures are
sign-off's.

.. code-block:: text

   revision    verdict       setup slow   hold fast   power     release 1.2
   ----------  ------------  -----------  ----------  --------  --------------------------
   slc         SIGNOFF PASS  +0.1228 ns   +0.0618 ns  53.19 mW  +0.125 / +0.058, 52.00 mW
   slc_eco     SIGNOFF PASS  +0.0392 ns   +0.0579 ns  54.27 mW  +0.049 / +0.065, 53.23 mW
   slc_frame   SIGNOFF PASS  +0.0392 ns   +0.0578 ns  54.27 mW  +0.049 / +0.068, 53.23 mW

The spares draw 0.53 mW (686 cells, 98 flops on the free tree) and the
tree 11.08 mW against 10.60, so ``slc`` rose by 1.20 mW. Every spare of
the base's final database kept its master, place and orientation
(``check-spares``), none in use.

The make call ended at 06:22 (3 h 56 min, with trials on the same cores
from 04:20) with every own check passing. ``slc_frame``'s clock tree
equals ``slc_eco``'s to the picosecond at both corners (``core_clk``
1.996 to 2.457 ns slow, 0.847 to 1.055 ns fast), which release 1.2
missed by 4 ps; its route held 1,754 clock nets. Its frozen check found
0 cells added, removed, resized or moved and 84 nets rerouted, and
``slc_eco``'s 0 added, 9 resized and 565 moved, 1,307 nets rerouted. The
base's ``core_clk`` tree reaches 2,812 sinks (98 spare flops more) from
1.991 to 2.389 ns slow, skew 0.398 ns, and its earliest and latest sinks
are spare flops (``spare_r10_flop0``, ``spare_b12_flop1``). Port slack
of ``slc``: ``sw_*`` +1.092 ns setup slow and +0.099 ns hold fast,
``cand_*`` +3.728 and +0.175 ns; of ``slc_eco``: ``sw_*`` +0.352 and
+0.159 ns, ``cand_*`` +2.537 and +0.172 ns. IR drop is 17.1 mV (1.42%)
on the base and 17.2 mV in the ECOs, against 14.4 mV in release 1.2.

The base's routed rounds stop once setup reads +0.115 ns, and this base
stopped at +0.122 ns, 3 ps short of release 1.2; the ECO's rounds stop at
+0.035 ns setup and hold at or above 0, and ended at +0.039 and +0.058
ns, short of release 1.2's +0.049 and +0.065. One more round of each on
copies of this run's databases, with the floors raised (base +0.130 ns
and a margin of 0.135 ns; ECO +0.055 ns setup, hold repaired to 0.075
ns and counted from +0.070 ns), reached +0.149 ns for the base (4 cells
added, 6 resized, 11 minutes) and +0.070 ns setup for the ECO, whose
hold stayed at +0.058 ns. Those floors are committed for the release run;
the ECO's hold figure is open.

4. The veto revision on this run's slc_frame
============================================

Run on a copy of this run's ``slc_frame`` final database, at 4 to 8
threads, with the stage scripts of commits ``2370113`` to ``a9e8816``.
The change took 41 spares: 6 flops and 6 MUX2 for the register and its
two stages, 1 AND2 for the write enable, 2 NAND2 and 2 AND2 for the
read-back, 2 inverters and 22 gates (14 AND2, 8 MUX2), and unrouted 70
nets (runs/qual/connections.txt). Three routes were tried:

.. code-block:: text

   route                                          router passes (violations)          result
   ---------------------------------------------  ----------------------------------  -----------------------------
   every routed net held                          510 71 49 25 24 24 18 18 ...        stuck at shorts against held
                                                                                      wires at the new pins
   same, the 10 held nets named in those shorts   36 36 36 36                         stuck
   freed after 8 passes
   clock nets held, as the slot-order route       510 71 49 0                         clean, 6 nets over the antenna
                                                                                      ratio after 3 jumper rounds
   jumpers on the global routes before routing    10,111 10,131                       abandoned

The antenna misses are on the long new nets to distant spares and on
the nets whose new branch runs far (``pt_write_data[2]``,
``segment_frame[123]``, ``eco_q1_gated_a_10`` at 598 um,
``eco_q1_gated_b_5`` at 449 um, ``eco_q1_veto_n_b`` and a stage flop's
output), with cumulative Metal3 or Metal4 ratios of 204 to 346 against
200. ``repair_antennas -jumper_only`` adds no jumper once the detailed
router has drawn the nets (GRT-0121). A diode would be a cell, so the
misses are to be mended by wiring (the long branches on Metal5 from the
pin's via up) or by a nearer choice of spare; that is open, and the
revision has not been signed off.

The clean route was carried through the final stage with the antenna
stop turned into a warning, on a trial copy only, to read the flow's
extracted timing:

.. code-block:: text

   path group (flow's extraction)                 slow setup     fast hold
   ---------------------------------------------  -------------  -----------
   worst of the revision                          -1.918 ns      +0.055 ns
   through the veto's complement in array B       -1.918 ns      +1.674 ns (array A)
   into the veto's register and stages            +1.353 ns      +0.430 ns
   slc_frame of this run, for comparison          +0.039 ns      +0.058 ns

The miss is the veto's own path, not the corridor family: one
``sg13g2_inv_1`` gives the complement to all 11 gates of an array, which
the spare choice spread over about 660 um, after a stage flop in the east
part. The complement is to be driven through the banks' buffers and
inverters near each group of gates, and the gates chosen nearer the
"quality not 0" gates. The own clock-tree identity of the trial against
``slc_frame`` was not run.

5. Not done
===========

The release run of 1.3 was not started: ``slc_qual`` does not yet route
within the antenna rule, and the new floors of the routed rounds have
been tried for one round each, not in a whole run. ``slc_qual`` has had
no sign-off run on a layout; its design side passed sign-off's lock,
design, bench, coverage and mutant checks on the patched copy (28 of 30
and 19 of 20 mutants caught, survivors 13, 25 and 110 as on the released
RTL), and its netlist change passed equivalence on the placed base
(section 2). Its trial layout misses setup by 1.918 ns on the veto's
complement (section 4).
