=======================================================
Run 012: rebuild with sign-off's cells and the new trim
=======================================================

Commit ``1110126``, built from a clean checkout with an empty build
folder by ``make signoff SIGNOFF_ARGS=--record`` on 8 threads. Its routed
database is the starting point of the pin-move ECO. The run ended
SIGNOFF FAIL on one check: five SRAM data inputs over their slew limit.

1. Sign-off
===========

Every check but ``electrical`` passed, the die-area goal among them
(3,935,270 um2 against 3,940,000). Timing is sign-off's, in both modes.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - +0.052 / +2.165 / +3.147
     - +0.197 / +0.106 / +0.052
   * - shift
     - +3.676 / +5.458 / +6.462
     - +0.197 / +0.106 / +0.052

TNS is 0 at every corner. The flow's own view of the final database read
setup +0.052 ns and hold +0.052 ns, within 1 ps of sign-off (run 008 for
the cause of the old 0.115 ns gap).

The failing items are the slew of five ``A_DIN`` pins of ``u_win_b1`` at
the slow corner, in both modes:

.. code-block:: text

   u_win_b1.u_sram/A_DIN[15]               0.595200    0.639554   -0.044354 (VIOLATED)
   u_win_b1.u_sram/A_DIN[47]               0.595200    0.639276   -0.044076 (VIOLATED)
   u_win_b1.u_sram/A_DIN[27]               0.595200    0.606810   -0.011610 (VIOLATED)
   u_win_b1.u_sram/A_DIN[59]               0.595200    0.602889   -0.007689 (VIOLATED)
   u_win_b1.u_sram/A_DIN[4]                0.595200    0.597730   -0.002530 (VIOLATED)

The routed repair counted five slew and capacitance misses before each of
its three rounds and left them; their cause was not traced in this run.
They stand in signoff/pending.

2. Clock trees
==============

The own clock check read the extracted final database with sign-off's
libraries and scaling, derates off.

.. list-table:: Insertion delay and skew (ns)
   :header-rows: 1

   * - Domain, corner
     - Run 007 (sign-off's view)
     - Run 012
   * - core_clk, slow: min / max / skew
     - 1.834 / 2.390 / 0.555
     - 1.946 / 2.391 / 0.445
   * - core_clk, fast: min / max / skew
     - 0.806 / 1.065 / 0.258
     - 0.845 / 1.089 / 0.244
   * - hclk, slow: min / max / skew
     - 0.576 / 0.589 / 0.013
     - 0.545 / 0.567 / 0.022
   * - hclk, fast: min / max / skew
     - 0.239 / 0.249 / 0.011
     - 0.227 / 0.238 / 0.011

The latest core_clk sink is ``u_align.cand_select_q[10]``, one of the
sinks that the late-sink move of stage 4_cts put on a buffer across the
pT macros: its clock net then crosses them, and the trial routes of
stage 5_1 found it in each of their four rounds without leading it round,
since that step leads data nets only. The move checks distance, not the
macros in between.

3. Routed repair
================

.. list-table:: Rounds on the extracted parasitics (slow setup, ns)
   :header-rows: 1

   * - Stage
     - Before the round
     - Cells added, resized
   * - 5_3
     - -1.039 (hold -0.197, 48 antenna nets)
     - 142, 96
   * - 5_4
     - -0.186
     - 22, 13
   * - 5_5
     - +0.036
     - 1, 2

No net was extracted in part in any round, so the split buffer of stage
5_3 did not act. A development build of the same commit, also on 8
threads, ended at +0.004 ns: the detailed router does not repeat exactly.

4. Other figures
================

Power 64.1 mW at the workload. Static IR drop, DRC, LVS, antennas and
routing passed as in run 007. 35,862 cells at synthesis by sign-off's
count. Scan shift and four-state runs passed.
