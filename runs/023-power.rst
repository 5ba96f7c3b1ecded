====================================
Run 023: workload power, release 1.2
====================================

Trials and one clean build of 26 December on one 15-core machine (AMD
EPYC, 47 GB). Power figures are sign-off's (typical corner, the workload
test's stream window, its gate-level activity) unless marked "estimate":
those come from ``make stage-power``, which puts the RTL trace of the
workload on the flops, clock gates and inputs of a stage's database and
propagates it (section 5).

1. Breakdown of release 1.1
===========================

``scripts/power_breakdown.py`` groups sign-off's instance table of run
021 (the databases of release 1.1, byte for byte) by cause:

.. code-block:: text

   =====================================  ======  =======  ========
   group                                   cells       mW     share
   =====================================  ======  =======  ========
   SRAM macros                                 8  22.0519   34.87 %
      SRAM: window maps 512x64                 4  14.4676   22.87 %
      SRAM: pT tables 512x32                   4   7.5843   11.99 %
   clock tree total                         1984  13.2871   21.01 %
      clock: tree buffers                    771   7.9029   12.50 %
      clock: trim buffers                    917   2.5032    3.96 %
      clock: delay buffers and loads         231   1.8937    2.99 %
      clock: stack buffers                    32   0.7854    1.24 %
      clock: slew buffers                      6   0.0326    0.05 %
      clock: gates                            27   0.1694    0.27 %
   flip-flops                               2843  10.8512   17.16 %
   hold cells                                777   0.7091    1.12 %
   other logic                            146390  16.3487   25.85 %
      other: repair buffers                 4671   4.7573    7.52 %
      other: macro detour buffers           1130   1.9199    3.04 %
      other: port buffers                    697   1.2064    1.91 %
      other: hold-named cells                  0   0.0000    0.00 %
      other: tie cells                      3526   0.0002    0.00 %
      other: fill, antenna and tap cells  106119   0.0000    0.00 %
      other: rest                          30247   8.4648   13.38 %
   total                                  152002  63.2480  100.00 %
   =====================================  ======  =======  ========

By unit, the clock tree (1,957 buffers) draws 13.1 mW, the four window maps
3.62 mW each and the pT tables 1.90 mW each, the top level's repair and
port buffers 8.6 mW, each match array 4.2 mW, ``u_align`` 4.3 mW (nearly
all flops: three copies of the 336-bit small-wheel frame and the 144-bit
big-wheel frame) and ``u_csr`` 1.3 mW (flops on the free clock).
``slc_eco`` draws 1.33 mW more, 1.08 mW of it in the ``sw_*`` input
buffers, whose nets now reach from the moved pins to the frame registers.

2. Where the power went, and what each fix could give
=====================================================

Macros. Each copy was read in slot a and slot b of every unmasked
crossing, also for an absent candidate (15% of the workload's
candidates). Sign-off's power check takes A_MEN and A_REN as independent,
so a macro's read power follows the product of their duties, and both
equal the select. The RTL trace gives a select duty of 0.528 to 0.563 once
absent candidates are skipped, against 0.655, so about 29% of the 22.05 mW
(6.3 mW) was expected; the physical saving is the 15% of reads alone.

Clock tree. The tree of run 021, read as the trim steps read it, before
and after the trim (``make clock-paths`` on a trial's database saved
between the builder and the trim, and on 4_cts):

.. code-block:: text

   Before the trim (builder, stack detours, fanout split):
   
   ============================================  =====  =====  =====  =====  ======  =====  =====
   Gate                                          Sinks  First   Mean   Last  Stages  Trims  Stack
   ============================================  =====  =====  =====  =====  ======  =====  =====
   u_align.u_check_gate                            352  1.880  2.015  2.302    12.0   0.00   0.01
   u_align.u_sw_gate                               348  1.859  2.000  2.026    12.0   0.00   0.00
   free                                            290  1.761  2.036  2.316    14.0   0.00   0.93
   u_align.u_bw_gate                               185  1.896  1.996  2.276    11.1   0.00   0.06
   u_match_a.u_pair_gate                           165  1.724  1.753  1.827     9.0   0.00   0.00
   u_match_b.u_pair_gate                           165  1.794  1.809  1.874    10.0   0.00   0.00
   u_rank.u_key_gate                               157  1.814  1.876  2.207    10.3   0.00   0.25
   u_align.u_cand_gate                             131  1.807  1.843  2.301    10.0   0.00   0.05
   u_rank.u_frame_gate                              89  2.019  2.022  2.026    13.0   0.00   0.00
   u_window_a.g_capture\[0\].u_capture_a_gate       64  1.921  1.927  1.940    10.0   0.00   2.00
   u_window_a.g_capture\[1\].u_capture_a_gate       64  2.054  2.081  2.345    10.1   0.00   2.09
   u_window_b.g_capture\[0\].u_capture_a_gate       64  2.112  2.124  2.138    12.0   1.00   0.00
   u_window_b.g_capture\[1\].u_capture_a_gate       64  1.949  1.959  1.972    11.0   0.00   0.00
   u_window_a.g_capture\[0\].u_capture_b_gate       60  2.011  2.017  2.027    10.0   1.00   2.00
   u_window_a.g_capture\[1\].u_capture_b_gate       60  2.071  2.085  2.141    10.0   0.00   2.00
   u_window_b.g_capture\[0\].u_capture_b_gate       60  2.110  2.120  2.132    12.0   1.00   0.00
   u_window_b.g_capture\[1\].u_capture_b_gate       60  1.939  1.951  1.967    11.0   0.00   0.00
   u_ptlut.u_code_gate                              32  2.331  2.333  2.334    15.0   0.00   2.00
   u_ptlut.g_capture\[0\].u_capture_a_gate          32  2.057  2.059  2.062    13.0   0.00   0.00
   u_ptlut.g_capture\[0\].u_capture_b_gate          32  2.052  2.054  2.057    13.0   0.00   0.00
   u_ptlut.g_capture\[1\].u_capture_a_gate          32  1.952  1.954  1.957    12.0   0.00   0.00
   u_ptlut.g_capture\[1\].u_capture_b_gate          32  1.949  1.952  1.954    12.0   0.00   0.00
   u_ptlut.g_capture\[2\].u_capture_a_gate          32  2.015  2.017  2.022    13.0   0.00   0.00
   u_ptlut.g_capture\[2\].u_capture_b_gate          32  2.025  2.027  2.029    13.0   0.00   0.00
   u_ptlut.g_capture\[3\].u_capture_a_gate          32  1.949  1.952  1.956    12.0   0.00   0.00
   u_ptlut.g_capture\[3\].u_capture_b_gate          32  1.944  1.946  1.948    12.0   0.00   0.00
   u_match_a.u_best_gate                            24  2.004  2.008  2.013    13.0   0.00   0.00
   u_match_b.u_best_gate                            24  1.990  1.993  1.997    13.0   0.00   0.00
   ============================================  =====  =====  =====  =====  ======  =====  =====
   
   2714 sinks, 1.724 to 2.345 ns, 0.3 ns behind the latest: 2095
   arrivals by 0.1 ns: 1.7 67, 1.8 476, 1.9 425, 2.0 1136, 2.1 448, 2.2 34, 2.3 128
   stages: 9 165, 10 675, 11 310, 12 971, 13 422, 14 4, 15 164, 16 3
   sinks by leaf fanout: 1 7, 2 4, 3 29, 4 894, 5 438, 6 499, 7 55, 8 788
   leaf nets: 519, mean fanout 5.2
   sinks by leaf driver: sg13g2_buf_16 2714
   
   After the trim (4_cts of run 021), summary:
   
   2714 sinks, 1.899 to 2.325 ns, 0.3 ns behind the latest: 140
   arrivals by 0.1 ns: 1.9 117, 2.0 179, 2.1 2118, 2.2 236, 2.3 64
   stages: 10 121, 11 187, 12 987, 13 896, 14 213, 15 305, 16 5
   sinks by leaf fanout: 1 103, 2 243, 3 279, 4 959, 5 329, 6 206, 7 13, 8 582
   leaf nets: 732, mean fanout 3.7
   sinks by leaf driver: sg13g2_buf_16 609, sg13g2_buf_4 2105

- Buffer sizes by level: the builder characterises one buffer, so all 771
  tree buffers and 231 delay buffers are ``sg13g2_buf_16``, at every level
  from the root to the leaves.
- Gates and macro clock pins: the 27 clock gates and 8 SRAM clock pins
  form one tree of 16 clusters (at most 4 within 250 um), 3 to 4 levels
  deep, behind three delay buffers at the root that match it to the free
  flops' tree. Below each gate the builder puts a tree of its own, 5 to 8
  ``sg13g2_buf_16`` levels deep for 24 to 352 sinks, so a sink sits 9 to
  16 buffers from the pin.
- Leaves: 519 leaf nets hold the 2,714 sinks, 5.2 on average against the
  fanout limit of 8; 894 sinks hang on leaves of 4.
- Stack detours: 16 clock nets run round the macro stacks through 32
  ``sg13g2_buf_16``. The sinks behind two of them are the latest: the 32
  ``code_q`` flops of ``u_ptlut`` (2.33 ns, 15 stages, their gate fed round
  the pT stack from the north), the capture registers of
  ``u_window_a`` copy 1 and the free flops west of the window stack.
- Trimmed sinks: against a latest sink of 2.345 ns, 2,095 of 2,714 sinks
  were more than 0.3 ns early. The earliest are the match arrays'
  ``pair_q`` (1.72 to 1.87 ns, 9 to 10 stages) and ``u_rank``'s ``key_q``,
  whose gated trees are shallow and near their gates. The trim gave them
  one to three ``sg13g2_buf_4`` each, one a leaf: 907 buffers, 2.50 mW.

Flops and other logic. The configuration registers and the four 32-bit
counters of ``u_csr`` (157 flops, 0.81 mW) ran on the free clock, though
they change only on a write or a count. The repair buffers (4.76 mW) and
macro detour buffers (1.92 mW) drive the segment and candidate nets
across the die; they follow the floorplan and were left as they are.

3. Trials of the clock tree
===========================

Each trial rebuilt the tree stage (2 minutes at 4 threads) on run 021's
placement, or on the new RTL's where noted. "Latest" is the latest sink
in the trim's view, power the estimate at 4_cts against 62.47 mW for run
021's tree; setup is the stage's worst slack at the slow corner (run 021:
-0.015 ns).

.. code-block:: text

   Trial                                     Latest  Trims      Power   Setup   Kept
   A  builder: buf_4/buf_8 tree, buf_4 leaves  2.633   2497+1885  -1.01*           no
   B  one buf_16 per early branch, any level   2.345   97 + 1718  +0.53*           no
   C  B with the builder's buf_8 sink buffer   2.393   108 + 1646 -0.32*           no
   E  every clock buffer sized by load         2.777   829 left                    no
   F  leaf buffers sized by load               2.341   1874+747   -2.49   +0.021   yes
   G  F, late sinks from the 95th percentile   2.393   42 moved                    no
   H  F, builder's delay_buffer_derate 0       2.341   as F       as F             no
   I  F, buf_8 above the leaves under 0.12 pF  2.481   48 left                     no
   J  F, trim window 0.35 ns                   2.341   1302+527   -2.86   -0.034   no
   K  F, buf_2 trims under 0.025 pF            2.341   as F       -2.79   +0.022   yes
   L  K, one buf_4 per early twig (new RTL)    2.378   126 twigs  -0.84   +0.010   yes

(* A, B and C were read with run 021's gate-level activity, the others
with the estimate.) Smaller buffers above the leaves (A, E, I) slow every
level and leave more sinks to trim than they save. Sizing the leaves
alone (F) took 1.96 mW from the tree buffers without moving the latest
sink. Twigs (L) are the nets just above the leaves: once the leaves are
``sg13g2_buf_4`` their load is light, and one buffer beside the driver
delays up to 64 early sinks, which halved the per-sink trims on the new
RTL's placement (2,129 sink moves against 3,730).

4. Changes
==========

Four changes went into commit ``f9ca314``, each judged on the flow's
estimate at the tree before the build:

- RTL (``1f188a6``): a window map or pT table copy is read in a slot only
  when the sector is unmasked and the candidate's valid bit is 1, and its
  capture register is clocked only after such a read. The address
  multiplexer and the table port's free signal keep their crossing terms,
  so a table access sees the timing of release 1.1. Estimate at 4_cts:
  macros 15.33 to 11.61 mW.
- RTL (same commit): the configuration registers and each 32-bit counter
  of ``u_csr`` have their own ``slc_icg``, enabled on a write or a count
  (5 gates, 157 flops). Estimate: flops 10.00 to 9.27 mW.
- Clock tree (``f9ca314``): leaf buffers sized by load, twigs delayed
  whole before the per-sink trim, light trim buffers made
  ``sg13g2_buf_2`` (trials F, K and L). Estimate: clock tree 12.75 to
  10.43 mW at the same stage slack.
- Power scripts (``36626cf``): ``make stage-power`` and
  ``scripts/power_breakdown.py``, and ``make clock-paths`` for the tables
  of section 2.

Not changed: the repair and macro detour buffers, the ``sw_*`` input
buffers of ``slc_eco`` and the free-running capture of the AHB request,
whose qualified crossing into the core the gate would move into the clock
path. Function, pins, pin order, outline, floorplan and abstract are those
of release 1.1, and the ECO scripts are unchanged.

5. Release build
================

One call of ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit
``f9ca314``, in a fresh clone with the lock beside it and an empty build
folder, from 13:02. The base stages were the same byte for byte as the
trial build of the same RTL and flow (``cmp`` on 3_place and 4_cts). The
base's global route read +0.064 ns setup and +0.041 ns hold (run 021:
+0.016 and -0.025), and the repair rounds ended at +0.104 / +0.050 ns
after round 5_4 (6_final at 14:15, 73 minutes).

``slc`` ends SIGNOFF PASS (30 passed, record written) in 24 minutes:

.. code-block:: text

   setup func   +0.104 slow  +2.293 typ  +3.188 fast   (1.1: +0.112 +2.472 +3.308)
   setup shift  +3.757 slow  +5.528 typ  +6.506 fast
   hold func    +0.050 fast  +0.097 typ  +0.147 slow   (1.1: +0.052 +0.118 +0.208)
   hold shift   +0.050 fast  +0.097 typ  +0.147 slow
   TNS          0 at every corner and mode
   IR drop      VDD 13.7 mV (1.15%), VSS 14.4 mV (1.20%)   (1.1: 19.4, 16.5 mV)
   power        51.94 mW                                  (1.1: 63.25 mW)

Sign-off's instance table, grouped against run 021:

.. code-block:: text

   =====================================  ============  ===========  =========  ========  ========
   group                                  before cells  after cells  before mW  after mW    change
   =====================================  ============  ===========  =========  ========  ========
   SRAM macros                                       8            8    22.0519   15.8411   -6.2108
      SRAM: window maps 512x64                       4            4    14.4676   10.3865   -4.0811
      SRAM: pT tables 512x32                         4            4     7.5843    5.4546   -2.1297
   clock tree total                               1984         1969    13.2871   10.6038   -2.6834
      clock: tree buffers                          771          831     7.9029    5.8495   -2.0534
      clock: trim buffers                          917          845     2.5032    1.8885   -0.6146
      clock: delay buffers and loads               231          219     1.8937    1.7859   -0.1077
      clock: stack buffers                          32           40     0.7854    0.8928   +0.1074
      clock: slew buffers                            6            2     0.0326    0.0169   -0.0158
      clock: gates                                  27           32     0.1694    0.1701   +0.0007
   flip-flops                                     2843         2843    10.8512    9.5709   -1.2803
   hold cells                                      777          782     0.7091    0.7507   +0.0417
   other logic                                  146390       146956    16.3487   15.1750   -1.1737
      other: repair buffers                       4671         4533     4.7573    4.3901   -0.3672
      other: macro detour buffers                 1130         1056     1.9199    1.8411   -0.0789
      other: port buffers                          697          693     1.2064    1.1525   -0.0540
      other: hold-named cells                        0            1     0.0000    0.0000   +0.0000
      other: tie cells                            3526         3526     0.0002    0.0002   +0.0000
      other: fill, antenna and tap cells        106119       106991     0.0000    0.0000   +0.0000
      other: rest                                30247        30156     8.4648    7.7911   -0.6737
   total                                        152002       152558    63.2480   51.9415  -11.3066
   =====================================  ============  ===========  =========  ========  ========

The macros lost 6.21 mW, about the 6.3 mW expected from their duties.
The clock tree lost 2.68 mW: 371 ``sg13g2_buf_4`` and 67 ``sg13g2_buf_8``
now stand among the 831 tree buffers, and the trim keeps 845 buffers
(285 of them ``sg13g2_buf_2``) against 917. The flops lost 1.28 mW, of
which ``u_csr`` 0.73 mW (1.28 to 0.55) and the window capture registers
0.30 mW, and the other logic 1.17 mW, most of it in the match arrays,
whose inputs no longer change for an absent candidate. The clock tree
holds 1,969 cells against 1,984, and the hold cells are 782 against 777.

Own checks of ``slc``: scan shift through all 8 chains passes, four-state
passes on the RTL and the netlist, and the clock tree reads:

.. code-block:: text

   core_clk slow  2.054 to 2.489 ns, skew 0.434   (1.1: 1.904 to 2.408, 0.504)
   core_clk fast  0.873 to 1.114 ns, skew 0.241   (1.1: 0.838 to 1.065, 0.227)
   hclk     slow  0.532 to 0.599 ns, skew 0.066   (1.1: 0.576 to 0.592, 0.016)
   hclk     fast  0.218 to 0.248 ns, skew 0.030   (1.1: 0.236 to 0.248, 0.012)

Port slack on sign-off's parasitics (``make port-slack``, runs/power):
``sw_*`` +0.926 ns setup slow and +0.051 ns hold fast (1.1: +1.360 and
+0.053), ``cand_*`` +3.803 and +0.160 ns (1.1: +3.572 and +0.391), all
within the base's budgets.

The worst setup path is of the same family as in 1.1, a match array's
comparator from ``u_align.segment_q`` to ``pass_q`` (``segment_q[76]`` to
``u_match_a.pass_q[75]``, +0.104 against +0.112 from ``segment_q[275]``),
and the worst hold is an input port, ``bw_frame[14]`` into
``bw_frame_q`` (+0.050 against +0.052 into a macro pin). Both come from
the new placement, whose repair stops at these figures: 8 ps of setup and
2 ps of hold below release 1.1, while release 1.2 is to keep release 1.1's margins, so this
is listed as open. hclk's skew rose from 0.016 to 0.066 ns because
its leaves are now sized and hclk is not trimmed.

ECO. ``slc_eco``'s first stage (``eco/move.tcl``) did not converge on
the new base. Its detailed router went 7,017, 2,257, 2,033, 952, 914, 858,
752, 712, 712, 710, 710 violations, the last passes taking 10 to 25
minutes each on one thread, against 6,564 to 0 in 22 passes and 68
minutes on run 021's base. At 15:33, 78 minutes in and with two
violations gained over the last four passes, the stage was stopped; the
stall limit (FLW-0301) would have needed up to ten more passes. The own
checks that follow in ``make signoff`` asked for the ECO again, and that
second start was stopped at once, so the stage log holds only the second
start; the figures above were read from the first one while it ran, and
the router's reports of passes 2 to 9 remain in build/eco/reports.
602 of the 712 are Metal2 shorts between
moved small-wheel nets, 625 of them at the north end of the corridor
below the notch (x 1,075 to 1,125 um, y 875 to 915 um), where run 021
had 331 at the same pass. The base's own routing in that box grew from
6,441 to 8,001 um (Metal3 1,560 to 2,188 um, Metal5 828 to 1,301 um),
with more of ``u_align``'s and ``u_match_a``'s scan-enable fanout, hold
and clock nets at the corridor's mouth. So ``slc_eco`` and
``slc_frame`` were not built in this run, and neither their sign-off nor
their own checks ran. The base's own checks and views were built.

A trial of the first stage on a copy of run 023's base then also
unrouted the 245 base signal nets with wires in a 70 x 60 um box at the
corridor's mouth, so that the router could lay them out again with the
moved nets (not committed). Its passes read 6,707, 2,142, 1,858, 885,
866 and 761, about as before: the wires are not the cause. The
violations stay within 25 um of the notch's corner (620 of 761 at x
1,100 to 1,125 um, y 900 to 925 um; run 021 had 295 there at the same
pass), where the new base placed 31 cells on 475 um2 against 20 cells on
394 um2 in run 021, 18 of them hold delay cells of the base's repair
against 2. The 139 delay cells on the small-wheel input chains, which
the ECO pulls to the pins, are the same in both. A second trial moved the
41 base cells within 30 um west of the corner and 20 um on either side
of it 25 um further west before the ECO's cells were pulled (not
committed). Its passes read 7,187, 2,535, 2,222, 1,231, 1,202 and 1,153,
worse than without it, with 680 of the 1,153 still in the same 25 um
square and 165 more where the cleared cells went. A third trial rerouted
all 272 base nets at the corridor's mouth, clock nets included: 6,712,
1,943, 1,764, 910 and 842, again as before. The trials were stopped at
those passes. Neither the base's wires nor its cells at the corner
explain the stall alone, so its cause was still open at the end of this
run; run 024's record (runs/024-release-12.rst, section 1) gives it: the
global router guided moved nets through the gcell that the notch covers
all but 0.48 um of.

6. Not done or not checked
==========================

- Release 1.2 is not built: ``slc_eco`` and ``slc_frame`` need an ECO
  that routes on the new base. Rerouting the base's wires at the
  corridor's mouth (with or without its clock nets) and clearing the
  base's cells from the notch's corner failed to help (section 5), so the cause of the stall is not
  known yet. Each further idea is to be judged by the ECO's first router
  passes against run 021's before a full run.
- Their power is not measured. ``slc_eco`` drew 1.33 mW more than
  ``slc`` in release 1.1, which would put it near 53.3 mW; this is an
  inference, not a figure.
- ``slc``'s worst setup (+0.104 ns) and hold (+0.050 ns) are 8 ps and
  2 ps below release 1.1's.
- The power check counts A_MEN and A_REN of a macro as independent. Both
  are the same signal here, so the macros' figure follows the square of
  the read duty; the physical saving of the skipped reads is about 15%
  of the read power, not the 28% that sign-off reports.
- ``make stage-power`` reads the macros 30% low (OpenSTA gives their
  outputs no activity) and the logic between flops 47% high on run 021's
  final database; it was used only to rank ideas.
- Three mutants survive on the new RTL (13, 25 and 110 in
  tb/README.rst); 25 and 110 are gaps of the locked bench.
- The trials of section 3 ran on run 021's placement except L; the
  chosen steps were not tried on other placements.
