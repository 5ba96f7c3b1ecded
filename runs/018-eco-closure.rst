==================================================
Run 018: a clean base run, and the ECO made to close
==================================================

Builds of 25 December, all at 8 threads, each in a folder of its own that
started empty unless said otherwise. Figures marked "flow" are the flow's
own timing view on sign-off's extraction; the others are sign-off's.

1. Clean run of commit ``ff557c1``
==================================

``ff557c1`` takes the unused pull procedures out of global placement,
writes the per-corner scaling of the repair estimate once
(``scale_wire_estimate``), gives the trial route's missing-report error an
id of its own, and lets the ECO's detailed routing run to the base's limit
of 64 passes. ``make signoff THREADS=8`` from an empty folder (started
07:25):

.. code-block:: text

   stage          time     flow setup / hold after the stage
   5_2_route      636 s    router 17,314, 4,912, 4,443, 112, 0
   5_3_route_eco  708 s    +0.061 / -0.072   (before: -0.862 / -0.163)
   5_4_route_eco  501 s    +0.001 / +0.050   (21 cells added, 57 resized,
                                              143 nets routed again,
                                              antennas 4, then 0)
   5_5 to 5_7     ~53 s    nothing to repair, input passed on

   SIGNOFF PASS slc: 30 passed (the record check too); not applicable:
   lock, frozen, levels, faults
   setup func   +0.001 slow, +2.536 typ, +3.345 fast
   setup shift  +3.179 slow, +5.135 typ, +6.256 fast
   hold         +0.207 slow, +0.118 typ, +0.050 fast (both modes)
   ports        sw_* +1.373 setup slow, +0.054 hold fast;
                cand_* +3.575 setup slow, +0.390 hold fast
   IR drop      19.1 mV (1.59%); power 63.3 mW; 46,315 placed cells;
                0 DRC; LVS clean
   core_clk     1.917 to 2.408 ns (skew 0.491) slow, 0.844 to 1.066 ns
                (0.222) fast; hclk 0.576 to 0.592 and 0.236 to 0.248 ns

The base's own checks passed (eight chains shift, four-state run). The
ECO's first stage of that commit was stopped once the ECO's scripts had
changed (below), so this run signed off the base only.

A second clean run of a commit with the same base scripts (``f4509ce``)
showed that two builds at one thread count are not identical: the
databases agree up to global placement and differ from the resize stage
on (its detailed router read 17,328, 4,955, 4,401, 98, 1, 1, 0). The
rounds' setup of +0.001 ns is within a picosecond of zero, so commit
``63bd735`` lets a round pass its input on only from +0.010 ns.

2. The ECO's first stage on the base of run 017
================================================

On run 017's signed-off base, with the pass limit at 64, the first stage
routed the moved nets clean after 18 passes (6,159, 1,574, 1,371, 401,
305, 244, 158, 154, 151, 151, 140, 85, 62, 27, 27, 27, 2, 2, 0): 489
cells added, moved or resized, 838 nets routed again. After it:

.. code-block:: text

   setup (flow, slow)      -0.539 ns, TNS -4.193 ns; worst path the base's,
                           u_window_a...win_a_q[8] to u_match_a.pass_q[69]
   hold (flow, fast)       +0.016 ns
   antenna nets            92
   drivers over a limit    4 (input buffers at 0.31 to 0.33 pF, limit 0.30)

The worst path's own wires keep their length (473 um on its nor4's net in
both databases of the trial of run 017), but the nets read more
capacitance once the moved nets run beside them: one net of that path
went from 18.5 to 35.4 fF with 9 um more wire. 220 nets that the ECO did
not touch changed their wires by 498 um in all; 31 of them are clock
nets, each by a few um. Commit ``24c9834`` therefore opens, in each repair
round, the combinational cells and the data nets of every setup path
outside the small-wheel trees that misses, for sizing and buffering; the
registers, macros and clock tree stay closed. It also routes the
small-wheel pins' nets again only in the stage that moves them.

Of the 92 antenna nets, 88 are the input buffers' nets: the buffers stand
at the new pins and drive about 1 mm back to the port registers south of
the notch's corner. In the first repair round on that database (24c9834)
the repair opened 19 endpoints' paths (270 cells, 277 nets) and reached
-0.111 ns on its estimate; 52 cells changed and 104 nets routed clean in
four passes; then repair_antennas put diodes on 91 nets, and the router
read 2,949, 458, 401, 121, 114, 106, 106, 106, 106, 106 and 98 violations
and went into its slow guide-tile passes. That round was stopped.

3. Antennas and the input buffers' wires
========================================

Two ways were tried on the base of section 1:

- Repeaters (``f4509ce``): an sg13g2_buf_4 at most 500 um along each tree
  wire, inserted before the freeze; repair_design -max_wire_length, which
  does the same, buffers before the frozen loads and stopped on a frozen
  diode (ODB-1211, RSZ-3006). 168 repeaters went in, halfway between the
  pins and the port registers, which is the corridor below the notch, and
  global routing stopped there (GRT-0232). Taken back.
- Diodes before routing (``4006db7``): an sg13g2_antennanp beside each
  small-wheel load that lies more than 300 um from its driver (on run
  017's base 81 of the 88 violators were among the 266 such nets; length
  alone did not tell the rest, since the layers that the router picks
  decide the ratio). 275 diodes; 764 cells added, moved or resized, 868
  nets routed again; the router read 6,727, 1,828, 1,608, 565, 493, 381,
  341, 282, 282, 282, 282, 220, 182, 103, 103, 98, 80, 119, 31 and 0
  violations (20 passes). After it: 5 antenna nets, 5 drivers over a
  limit, setup -0.561 ns (flow), hold +0.015 ns.

The repair round's repair_design, with its 10% margins, then buffered
before a frozen port register on a net that sign-off's limits pass
(net14041, RSZ-3006). Commit ``f7c520c`` leaves repair_design out of the
rounds; the drive buffers that go in before the freeze take every driver
that sign-off's limits fail. The round then ran: 19 endpoints' paths
opened (278 cells, 285 nets), setup -0.561 to -0.241 ns on the repair's
estimate (24 resized, 6 buffers), 3 hold buffers, 41 cells changed, 89
nets to route again. Since one round does not reach zero, commit
``d937223`` gives the ECO four repair rounds in place of two, each on the
last one's extraction, passing its input on once setup reads +0.010 ns.

4. The ECO's trial chain on the base of section 1
=================================================

Stages of commit ``f7c520c`` (two repair rounds) on a copy of section 1's
final database, then the rounds 4 and 5 of commit ``0f9f019`` on a copy of
its third stage (flow timing on the extraction):

.. code-block:: text

   stage      setup      TNS       hold     cells changed  nets  router passes
   1_move     -0.561     -3.797    +0.015   764            868   20
   2_repair   -0.177     -0.742    +0.055   41             89    antennas 5, then 0
   3_repair   -0.108     -0.137    +0.055   11             26    5
   4_repair   +0.004     0         +0.054   3              8     clean
   5_repair   nothing changed (setup +0.004 under the +0.010 mark, no
              path outside the trees missing)

In the third stage the repair's buffering failed on every base path
(35 times RSZ-0075, makeBufferedNet): a buffer takes some of a net's
loads, and the side loads of the opened paths were frozen. Commit
``0f9f019`` opens the combinational cells that an open net drives; in the
fourth stage the failures fell to one and the estimate reached +0.004 ns
with three cells resized.

``signoff run signoff/slc_eco.toml -j 4`` on the two-round chain's final
database (fill and GDS of ``f7c520c``), by hand:

.. code-block:: text

   SIGNOFF FAIL slc_eco: 29 passed; failed: slack, record
   slack   setup func slow -0.107 ns (3 of 6,448 endpoints, 0.137 ns in
           all, u_align.segment_q[112]_reg to u_match_a.pass_q[83]_reg);
           41 of 42 items pass; hold +0.055 ns fast
   record  runs/signoff.csv has no row for slc_eco yet
   frozen  7 of 7 pass: ports, logic, clock_tree, pins, pin_order,
           outline, listed; cells added 14, removed 0, resized 38, moved
           501; nets rerouted 1,366
   goals   eco_disturbance 553 (at most 2,000)
   IR      19.3 mV (1.61%) VDD, 16.6 mV (1.39%) VSS; power 64.6 mW
   drc, lvs, antenna, equiv, rtl, electrical, gatesim pass

The ECO's own checks passed on it (``make checks-eco``): eight chains
shift, the floorplan check with the ECO's pin sides, and the clock trees
against the base's: core_clk +0.011 to +0.012 ns later at the slow corner
(skew +0.001), +0.004 to +0.005 at the fast one; hclk within 0.003 ns.
