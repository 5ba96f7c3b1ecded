=========================================
Run 022: slot-order revision, release 1.1
=========================================

Builds of 26 December on one 15-core machine (AMD EPYC, 47 GB). Figures
marked "flow" are the flow's own timing view on its extraction; the
others are sign-off's.

1. The change
=============

``slc_frame`` moves the pT code of every output slot to its top bits
(section 8 of the specification). In the netlist this is a permutation of
the D inputs of the 76 ``cand_frame`` registers: each D pin is fed by one
net, ``u_rank.slot[i]``, from a NAND gate of the slot multiplexer, so the
ECO's first stage (``eco/frame/connect.tcl``) finds the registers by
query, reads each D pin's net, and connects each D pin to the net of its
new bit at the pin. Every field moves, so all 76 nets change their load.
Their wires are destroyed whole inside an incremental global route. The
second stage (``eco/frame/route.tcl``) runs the detailed router on the
database with its fill in place and repairs antennas with jumpers only;
both stages stop if a cell was added, removed, moved or resized. The last
(``eco/frame/final.tcl``) writes the views without filler placement.

2. Trial on run 020's slc_eco
=============================

Before the revision was committed to, its stages ran on a copy of run
020's final ``slc_eco`` database, which equals the one of run 021 byte
for byte, at 4 threads beside run 021 (``make frame``, then the whole
sign-off):

.. code-block:: text

   1_connect  76 D pins reconnected, their nets unrouted whole; slot-bit
              driver to D pin (Manhattan) 126.7 um on average before,
              148.8 um after, 355.6 um at most (cand_frame[16] from
              slot[9]); 16 s
   2_route    router 245, 101, 89, 10, 10, 0 violations; no net over the
              antenna ratio, no jumper; no cell changed; 428 s
   6_final    flow +0.029 / +0.054 (setup slow / hold fast), as slc_eco

``signoff run signoff/slc_frame.toml`` on the trial: 29 checks passed,
failed only ``rebuilt`` (the pin-order file not yet committed) and
``record`` (no row for slc_frame yet). Frozen: ports, clock tree, base
layers, pins, pin order, outline and TopMetal1 unchanged; 0 cells added,
removed, resized or moved; 107 nets rerouted. On sign-off's parasitics
(``make port-slack``):

.. code-block:: text

                              slc_eco            trial
   setup func slow (worst)    +0.029             +0.029 (same path)
   hold func fast (worst)     +0.054             +0.054
   cand_frame D, setup slow   +1.447 (to [9])    +1.316 (to [16])
   cand_frame D, hold fast    +0.201 (to [20])   +0.211 (to [10])
   cand_* setup slow          +2.386             +2.395
   cand_* hold fast           +0.386             +0.383

The masks against slc_eco (``scripts/mask_changes.py``, XOR of each GDS
layer through the hierarchy): Metal1 (51 shapes, pin access), Metal2,
Via1, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ; TopVia1,
TopMetal1 and every base layer are the same.

3. Release build
================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of ``b4d7ac5`` in a
clone with the lock beside it, from an empty build folder, from 04:15,
beside run 021 until 06:15. Every stage was compared with run 021's build
(``cmp``, and ``strmcmp`` for a GDS):

.. code-block:: text

   1_synth.v to 6_final (base), .odb, .def and .v    identical byte for byte
   eco 0_base to 6_final, .odb, .def and .v         identical byte for byte
   base and eco 6_final.gds                         layouts equal (time stamps)

So ``slc`` and ``slc_eco`` are release 1.0.1's, a fourth clean build of
them. The slot-order stages then gave the trial's databases byte for
byte (``1_connect``, ``2_route`` and ``6_final``, and the GDS by
``strmcmp``), at 8 threads against the trial's 4: the router took the
same 245, 101, 89, 10, 10, 0 violations, no net broke the antenna ratio,
and no jumper was inserted. The figures of section 2 are therefore the
release's as well.

4. Sign-off
===========

.. code-block:: text

   slc        SIGNOFF PASS: 30 passed, lock compared; record written
   slc_eco    SIGNOFF PASS: 31 passed, lock compared; record written
   slc_frame  SIGNOFF PASS: 31 passed, lock compared; record written

   figure                  slc                slc_eco            slc_frame
   setup func s/t/f        +0.112/2.472/3.308 +0.029/1.582/2.308 +0.029/1.582/2.308
   setup shift s/t/f       +3.180/5.135/6.257 +3.138/5.112/6.243 +3.126/5.105/6.240
   hold func s/t/f         +0.208/0.118/0.052 +0.214/0.128/0.054 +0.214/0.128/0.054
   hold shift s/t/f        +0.208/0.118/0.052 +0.215/0.128/0.054 +0.214/0.128/0.054
   TNS                     0 at every corner and mode in all three
   IR VDD / VSS            1.62% / 1.38%      1.63% / 1.38%      1.63% / 1.38%
   power                   63.2 mW            64.6 mW            64.6 mW
   placed cells            46,301             46,580             46,580
   synthesis cells         35,862             35,862             35,848 (patched RTL)
   DRC, LVS, antennas      0, clean, pass in all three
   bench                   latency 8 cycles, 3.000 cycles per crossing in all
                           three (slc_frame on the patched bench and vectors)
   frozen                  -                  553 against slc    0 against slc_eco

Setup shift is the worst of the shift mode's setup and recovery items;
in slc_frame the recovery path from ``core_rst_n`` reads 12 ps less than
in slc_eco, as the router reworked wires beside it. slc_frame's frozen
check: ports, clock tree, base layers, pins, pin order, outline and
TopMetal1 unchanged; cells added, removed, resized and moved 0 (goal
``frame_disturbance`` at most 0); nets rerouted 107, the 76 reconnected
and 31 that the router reworked beside them. Its equiv check proves the
final netlist against the patched RTL synthesized again, its rtl check
against the patched RTL.

``make port-slack`` (``scripts/port_slack.tcl`` on sign-off's
parasitics, one corner a session):

.. code-block:: text

                               slc      slc_eco  slc_frame
   sw_*   setup slow           +1.360   +0.314   +0.314
   sw_*   hold fast            +0.053   +0.066   +0.065
   cand_* setup slow           +3.572   +2.386   +2.395
   cand_* hold fast            +0.391   +0.386   +0.383
   cand_frame D, setup slow    +1.457   +1.447   +1.316
   cand_frame D, hold fast     +0.197   +0.201   +0.211

5. Masks and views against slc_eco
==================================

``make mask-changes`` (``scripts/mask_changes.py``, runs/frame/mask_changes.txt):

.. code-block:: text

   layer      XOR shapes   XOR um2
   Metal1            51      0.5
   Via1             130      3.1
   Metal2         2,249    519.5
   Via2             530     13.3
   Metal3         1,572  1,323.7
   Via3             165      6.0
   Metal4           605    427.8
   Via4             108      3.9
   Metal5           159    910.7
   TopVia1, TopMetal1, every base layer, pins and labels: 0

The views of slc_frame against slc_eco's: the netlists differ in the 76
D connections alone; the LEF abstract and both SDC files are the same
but for the revision's name, the pin order but for its header; Liberty
values move by 0.037 ns at most at the slow corner (clock to
``cand_frame[58]``, whose output wire was reworked; 0.021 ns typical,
0.011 fast); the SPEF files differ on the rerouted nets.

6. Own checks
=============

.. code-block:: text

   slc, slc_eco  as in run 021: scan shift, four-state, clock trees, the
                 ECO's clock difference and pin-side check pass
   slc_frame     scan shift through every chain: SCAN PASS
                 four-state on the patched RTL and its netlist: FOUR-STATE PASS
                 clock trees against slc_eco with --identical: no figure
                 changed (core_clk 1.915 to 2.424 ns slow, 0.842 to 1.071
                 fast; hclk 0.579 to 0.592, 0.238 to 0.248)
                 floorplan and pin-side check: pass
                 released bench on the patched RTL: fails as it must
                 (test=workload 580 frame mismatches, test=stream 1,183)
   views         all three revisions

7. Times and release
====================

.. code-block:: text

   base stages        04:15 to 05:27, 72 min (5_3 1,243 s beside run 021)
   base sign-off      05:27 to 05:54, beside the pin-move ECO
   pin-move ECO       1_move 4,169 s, 2_repair 1,002 s, 3_repair 445 s,
                      4 and 5 80 and 75 s, 6_final 82 s; done 07:03
   ECO sign-off       07:06 to 07:35 (1,722 s), beside the slot-order ECO
   slot-order stages  1_connect 18 s, 2_route 346 s, 6_final 84 s
   its sign-off       07:35 to 08:01 (1,561 s)
   checks, views      08:01 to 08:17, port slack included
   whole call         4 h 02 min (04:15 to 08:17), 5.9 GB at most

Run 021 shared the cores until 06:15; the budget of 300 minutes was not
reached. ``signoff run --release`` of each revision ran in this clone on
the build, each into a folder of its own beside the build's later
stages (4 threads each):

.. code-block:: text

   SIGNOFF PASS slc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS slc_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS slc_frame: 32 passed; not applicable: levels, faults

runs/route, runs/eco and runs/frame hold their summaries (release.txt)
and the build's sign-off lines (signoff.txt); runs/frame holds the
layout picture, the reconnections, the flow's frame paths, the mask
comparison, the clock-tree difference and the sign-off excerpt, and
runs/port_slack.txt the port slack of all three.

8. Open
=======

- slc_frame is metal-only against the slc_eco of the same run only; the
  four clean builds of runs 020 to 022 gave one slc_eco at 8 threads, and
  the slot-order stages gave one database at 4 and 8 threads, but a build
  with other tools has not been compared.
- No bench runs one copy of the RTL in both slot layouts; the released
  bench's failure on the patched RTL is the cover that the two differ.
- Setup margins stay small: +0.029 ns at the slow corner in slc_eco and
  slc_frame (the same base path, u_align.segment_q[113] to
  u_match_a.pass_q[83]).
