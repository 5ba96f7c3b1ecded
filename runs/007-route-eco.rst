==============================================================
Run 007: repair on the routed block with sign-off's parasitics
==============================================================

Flow from commit ``b3d8b52`` to ``e285f14``. Timing is at the slow corner
unless a row says otherwise. "Own view" is the flow's: the flow SDC (scan
enable free), the kit's IHP extraction rules and sign-off's corner scaling,
read back into the repair session.

1. Why run 006's repair missed
==============================

Stage 5_3 of run 006 repaired on an extraction with the platform's nominal
rules (``rcx_patterns.rules``). Sign-off extracts with the kit's IHP rules
(``IHP_rcx_patterns.rules``, the same as the platform's file of that name)
and scales wire capacitance by 1.12 at the slow corner and 0.88 at the fast
one. The two views of the same routed database were far apart: the
nominal one read setup +0.35 ns and hold -0.83 ns, sign-off -1.64 ns and
hold met. Run 006's repair therefore fixed hold misses that did not exist
and left the setup misses, and it cleared every wire and routed the block
again, so that its result was a new route that nobody had timed.

The flow now extracts like sign-off (``flow/views.tcl``,
``flow/extract.tcl``): a child session extracts the saved database, since
extraction drops the detailed router's patches from the database in
memory, and the SPEF is read at each corner with sign-off's scaling. On
that view the detailed route of stage 5_2 reads:

.. list-table:: Stage 5_2 on the new view
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow
     - -0.723 ns, 43 endpoints, TNS -12.18 ns
   * - Hold, fast / typical / slow
     - +0.055 / +0.137 / +0.281 ns
   * - Antenna nets (router's checker on the detailed wires)
     - 37

2. The repair on the routed database
====================================

Stage 5_3 is now one round of repair that keeps the router's wires:

1. the placement estimate is made, then the extraction is read over it,
   so that nets the repair changes are estimated again while the others
   keep their extracted parasitics;
2. clock pins over 135 ps at the typical corner (sign-off's limit is 150
   ps) get an ``sg13g2_buf_8`` amid the slow sinks of each driver;
3. ``repair_design`` with 10% margins, then every driver that the
   extracted wire still puts over its capacitance limit gets an
   ``sg13g2_buf_8`` at its pin;
4. ``repair_timing -setup`` with a 0.1 ns margin and no buffer removal;
5. SRAM inputs short of hold get a delay cell in front of the pin, then
   ``repair_timing -hold`` with a 0.05 ns margin;
6. only new and resized cells are legalized (the others are locked);
7. every net whose pins changed loses its wire; incremental global route
   and detailed route then route those nets only;
8. antennas are checked on the detailed wires and repaired with diodes,
   with a detailed route after each round of diodes;
9. the database is saved, extracted in a child session and reported.

Stages 5_4 and 5_5 run the same round on the previous round's wires. A
round that finds nothing to repair passes its input on unchanged.

.. list-table:: Attempts and rounds (development build, 6 threads)
   :header-rows: 1

   * - Attempt
     - Repair's own figure
     - After routing and extraction
   * - Round 1 without the placement estimate
     - setup +0.070 ns
     - setup -1.449 ns: new nets had counted as bare pins, so
       ``repair_design`` had put ``sg13g2_buf_1`` cells on 320 fF
   * - Round 1 with the estimate, weak clock drivers resized in place
     - none: ``replace_cell`` left the estimator inconsistent (EST-0104)
     - not routed
   * - Round 1 (setup margin 0.05 ns): 99 cells added, 62 resized, 401
       nets routed again; 75 diodes and 1 jumper for 51 antenna nets
     - setup +0.057 ns, hold +0.050 ns
     - setup -0.286 ns (TNS -1.44), hold -0.030 ns; 0 antenna nets
   * - Round 2: 13 cells added, 8 resized, 54 nets routed again
     - setup +0.051 ns, hold +0.052 ns
     - setup -0.114 ns, hold +0.051 ns (own view)
   * - Sign-off (``make signoff``) on round 2
     -
     - setup +0.010 ns slow; antenna, clocks, routing, DRC, LVS pass;
       6 drivers over their capacitance limit (SRAM data outputs, one flop
       output at 313 fF); net11880 extracted in part
   * - Round 3 (setup margin 0.1 ns): 6 cells added, 17 resized, 67 nets
     - setup +0.103 ns
     - setup -0.029 ns (own view); the same 6 capacitance misses at
       sign-off (``--only``)

The own view reads the worst setup path about 0.12 ns worse than sign-off
(round 2: -0.114 ns against +0.010 ns on the same database). The cause was
not traced; the flow SDC differs from sign-off's in leaving the scan enable
free. (Of the 152 drivers without extracted parasitics in the own view,
151 are the clock tree's dummy loads, which drive nothing, and one is the
input port ``ahb_trans[0]``.)

``repair_design`` judges buffering by the placement estimate, so a driver
that only the detoured, extracted wire puts over its limit was never
changed; the pin buffer of step 3 was added for that and buffered 7 drivers
on the round-3 database. A fourth round on the development build with it
left no electrical miss, and sign-off's slack, electrical, clocks, antenna
and routing checks (``--only``) passed on it.

One net, net11880 (a placement repair buffer driving four gates in
``u_match_a``), extracts in two pieces on every database of this record,
the clean build's stage 5_2 included: the driver and its stub form one
piece, the loads the other, although sign-off's trace of the layout and LVS
find the net connected. The loads meet at a stacked Via1 and Via2 with a
minimum-area patch on Metal2, where the driver's branch starts. On the
development build:

.. list-table:: net11880
   :header-rows: 1

   * - Attempt
     - Result
   * - Its wire destroyed and the net routed again
     - the same junction, extracted in two pieces again
   * - Its driver sized up (``sg13g2_buf_1`` to ``sg13g2_buf_2``) and routed
       again
     - a new driver branch, the same junction at the loads, two pieces
   * - An ``sg13g2_buf_2`` amid the loads takes them over
     - extracted whole; no net in part

3. Whole sign-off runs
======================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
``e812bd2`` (empty build folder, 8 threads) built every stage to the GDS
and ended SIGNOFF FAIL on the parasitics check alone (net11880, see
section 2, with no pending row); the other 28 checks passed, among them
setup +0.127 ns at the slow corner and hold +0.080 ns at the fast one. Its
round 1 started from -1.012 ns setup and -0.237 ns hold (own view) and
ended at -0.119 ns; round 2 reached +0.010 ns and round 3 found nothing to
repair.

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
``e285f14`` (the split of section 2 added; empty build folder, 8 threads,
about 44 minutes to the GDS and 23 for sign-off) ended **SIGNOFF PASS**:
29 checks pass, and frozen, rebuilt, levels and faults have nothing to
judge. Round 1 split net11880 and took setup from -1.012 ns to -0.118 ns,
round 2 reached +0.010 ns (own view) with 14 cells added and 12 resized,
and round 3 found nothing to repair. The own checks of the same run
passed: scan shift through all eight chains of the final netlist, the
four-state run on RTL and netlist (773 cycles, no unknown output) and the
clock trees on the final database. runs/route/signoff.txt holds the
summary and the worst setup path; runs/signoff.csv holds the recorded
figures.

.. list-table:: Sign-off figures, run on ``e285f14``
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Setup, func (ns)
     - +0.126
     - +2.580
     - +3.345
   * - Setup, shift (ns)
     - +3.437
     - +5.340
     - +6.409
   * - Hold, func (ns)
     - +0.214
     - +0.141
     - +0.080
   * - Hold, shift (ns)
     - +0.214
     - +0.141
     - +0.080

Other figures of that run: clock slew 120.5 ps at the typical corner
(limit 150), sign-off's clock skew 0.555 ns and latency 2.075 ns, port skew
0.315 ns; 0 router markers, 0 DRC, LVS clean, 309,537 vias and 4.14 m of
signal wire; static IR drop 1.37% (16.4 mV); power 61.8 mW (clock 11.7 mW,
macros 22.1 mW); coverage 100% of lines and 98.7% of branches, mutants 28
of 30 (93.3%) and every control mutant; 33,109 logic cells, 45,621 placed;
utilization of the L-shaped core 51.7% before fill.

.. list-table:: Clock trees on the final database (own check, extracted)
   :header-rows: 1

   * - Corner
     - Domain
     - Insertion (ns)
     - Skew (ns)
   * - slow
     - core_clk
     - 2.329
     - 0.581
   * - slow
     - hclk
     - 0.587
     - 0.038
   * - fast
     - core_clk
     - 1.125
     - 0.307
   * - fast
     - hclk
     - 0.262
     - 0.025

4. Open
=======

* core_clk skew at the slow corner is 0.581 ns against the limit of 0.6 ns
  (own check): little room for the pin-move ECO's clock changes.
* The worst setup path (+0.126 ns) is still the table read-back from
  ``u_csr.address_q`` through the window unit, across the west stack and
  back, with a hold delay cell from stage 5_1 on the shared address net.
* The own view reads setup about 0.12 ns worse than sign-off on the same
  database; the cause was not traced.
* The net split of section 2 treats the symptom: the cause, a junction
  that the extraction does not follow, was not traced into the extractor.
* The small-wheel and output-register guides of stage 3_1 still use an
  API that the placer does not read and have never acted; the ECO budgets
  have not been checked on the routed block.
