=====================================
Run 011: core_clk skew at its causes
=====================================

Databases: the final database of run 007 (commit ``e285f14``) for the
analysis, and development builds of the clock-tree stage 4_cts onward
with the platform Liberty of run 008. The figures after the change come
from run 012.

1. Two views of one tree
========================

The own clock check of run 007 read the kit's cell Liberty and the
nominal extraction. Sign-off reads the platform's Liberty and scales
wire capacitance by 1.12 at the slow corner. On the same database the two
views differ by 26 ps of skew, and the check now reads sign-off's.

.. list-table:: Run 007's final database, derates off (ns)
   :header-rows: 1

   * - View
     - core_clk slow, min / max / skew
     - core_clk fast, min / max / skew
     - hclk slow / fast skew
   * - Own check as it was
     - 1.747 / 2.329 / 0.581
     - 0.818 / 1.125 / 0.307
     - 0.038 / 0.025
   * - Sign-off's libraries and scaling
     - 1.834 / 2.390 / 0.555
     - 0.806 / 1.065 / 0.258
     - 0.013 / 0.011

2. Where the extremes came from
===============================

Of 2,706 register sinks and 8 SRAM clock pins, the bulk arrived between
1.884 and 2.322 ns at the slow corner. The extremes had these causes:

- The early-sink trim of stage 4_cts judged arrivals on the placement
  estimate, whose clock wire (2.49 ohm/um) reads long clock nets two to
  three times slower than the extraction. Against the extracted slow
  corner its error was +176 ps on average (standard deviation 64 ps), and
  it varied by branch from -115 to -298 ps, so the balance was off by up
  to 180 ps. The earliest sink, ``u_align.bw_frame_q[110]``, ends a
  1,092 um leaf that the estimate gave 149 ps and the extraction 60 ps,
  so the trim had left it alone.
- The trim's ``sg13g2_buf_2`` drove its groups at 96 to 153 ps of slew.
- Clock nets led round the west stack add two ``sg13g2_buf_16`` stages
  and 500 to 950 um of wire each. The latest sinks sat behind them:
  ``u_window_a.read_a_q`` (2.388 ns), behind a leaf buffer that only
  added a stage, and ``u_align.bw_frame_q[71]`` (2.390 ns), fed over a
  938 um channel at 255 ps of slew and then given a slew buffer by the
  routed repair (+123 ps).

A clock wire of 0.6 ohm/um and 0.162 fF/um fits the extraction of that
database with a mean error of +9 ps (standard deviation 39 ps).

3. The tree with the new library
================================

With the platform Liberty the placement changed, and the tree builder led
15 clock nets round the stacks instead of 10. One branch crossed the west
stack three times, so ``u_window_a.read_a_q`` arrived at 2.81 ns where
the 99th percentile was 2.23 ns (fitted estimate). The old trim then
tried to pull 2,653 of 2,714 sinks up to a latest sink of 3.07 ns and had
not converged after its four passes. Three builds from stage 4_cts led to
the present trim:

.. list-table:: Development builds from stage 4_cts (slow corner)
   :header-rows: 1

   * - Build
     - Trim
     - Result
   * - 1
     - fitted wire, late sinks moved, 0.4 ns window, one buffer per net
     - skew 0.675 ns at stage 5_2: one trim buffer amid sinks 1.5 mm
       apart drove them at 0.43 to 0.60 ns of slew
   * - 2
     - as 1, early sinks grouped within 100 um
     - setup -1.833 ns at stage 5_2, capture registers of the matching
       units 0.3 ns ahead of their launch registers; -0.331 ns after one
       routed round
   * - 3
     - as 2, 0.3 ns window
     - skew 0.440 ns and setup -1.039 ns at stage 5_2

Across build 1 the fitted estimate of stage 4_cts and the extraction of
stage 5_2 agreed to +11 ps on average (standard deviation 38 ps) over
every sink.

4. The trim now
===============

Stage 4_cts does, after the tree builder and the leads round the stacks:

1. a far stack buffer whose only load is a leaf buffer of at most 8 sinks
   drives those sinks itself, and the leaf is removed;
2. a far stack buffer whose pins all lie along its channel, more than
   300 um off, moves half way towards them;
3. the fanout split of run 006;
4. with the fitted clock wire, each sink later than the domain's 99th
   percentile by more than 0.05 ns moves to the nearest clock buffer
   within 400 um that carries the same clock (gated or free), has room
   under the fanout limit of 8 and arrives inside the bulk;
5. the early trim with a 0.3 ns window, an ``sg13g2_buf_4`` for each
   group of early sinks within 100 um (width plus height), up to four
   passes.

The stage logged:

.. code-block:: text

   [INFO FLW-0072] 15 clock nets led round the macro stacks
   [INFO FLW-0073] 1 leaf buffers behind a stack buffer removed
   [INFO FLW-0074] 8 far stack buffers moved towards their pins
   [INFO FLW-0070] 3 clock nets split for the fanout limit of 8
   [INFO FLW-0075] 12 late sinks of core_clk moved to an earlier clock buffer (99th percentile 2.227 ns)
   [INFO FLW-0071] pass 1: 2293 early sinks of core_clk delayed (latest sink 2.370 ns, threshold 2.070 ns)
   [INFO FLW-0071] pass 4: 0 early sinks of core_clk delayed (latest sink 2.370 ns, threshold 2.070 ns)

Six sinks of the gated window-capture branch, behind a stack buffer, had
no buffer of their own gated clock within 400 um and stayed the latest
(FLW-0076).

5. Result
=========

On run 012 core_clk skew is 0.445 ns at the slow corner (insertion
2.391 ns) and 0.244 ns at the fast one (1.089 ns), against 0.555 and
0.258 ns for run 007 in the same view, so the margin to the 0.6 ns limit
grew from 45 to 155 ps. Run 012 gives every domain and corner.

6. Weaknesses
=============

- The late-sink move checks distance only. On run 012 it put
  ``u_align.cand_select_q[10]`` on a buffer across the pT macros, and
  that sink is now the latest.
- The fitted clock wire comes from run 007's floorplan and layers and
  must be fitted again if either changes.
- The 0.3 ns window delays most core_clk sinks with 1,354 trim buffers
  (fitted estimate of the development build), against 864 at 0.4 ns. The
  clock power that this adds was not separated from the total.
- A 0.2 ns window was not tried.
