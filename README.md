# slc: small-wheel coincidence unit

`slc` is the small-wheel coincidence unit of an endcap muon trigger ASIC in
IHP SG13G2. Every bunch crossing (every third cycle of the 120.24 MHz core
clock) it takes eight big-wheel candidates and sixteen small-wheel segments,
looks up a window and a pT code for each candidate in eight SRAM macros,
matches every candidate against the segments of its sector and the sector
overlap, and sends the four highest candidates to the central-trigger
serializer 8 cycles after the big-wheel strobe. A 32-bit AHB-Lite slave on the
50 MHz fabric clock loads the tables and holds the configuration and counters.

![Routed layout of the base, run 024](runs/route/layout.png)

**Release 1.3 is in progress** on this branch and not yet tagged. The base
now carries 49 banks of spare cells (686 cells, 98 of them scan flops on
the free `core_clk` tree), placed on a grid by region before global
placement (section 6.6 of the specification), and a fourth revision,
`slc_qual`, adds a per-sector quality-1 veto in bits 3:2 of COIN_REQ as a
metal-only ECO built from those spares (section 8.3 of the specification,
section 5.1 of the interface). The metal-only routes hold the clock
wiring, whose rerouting by the slot-order change's router was the cause
of release 1.2's 4 ps clock step (runs/025-clock-identity.rst). Run 026
(runs/026-spares.rst), one `make signoff` of commit `2486bec` from an
empty folder in 3 h 56 min, signed off `slc`, `slc_eco` and `slc_frame`
with the spares (SIGNOFF PASS, 53.19, 54.27 and 54.27 mW, setup +0.123,
+0.039 and +0.039 ns, hold +0.062, +0.058 and +0.058 ns), with every own
check passing, `slc_frame`'s clock identity included. `slc_qual` was
tried on a copy of that `slc_frame`: it routes clean but leaves six nets
over the antenna ratio and misses setup by 1.918 ns on the veto's own
path, so it is not signed off yet (open items). The
figures below stay those of release 1.2 until the release run of 1.3.

**Release 1.2** (tag `v1.2`, on the commit that adds these records) is
the design of commit `62009be`, built in one call of `make signoff
THREADS=8 SIGNOFF_ARGS=--record` on an empty build folder (run 024,
runs/024-release-12.rst); later commits change only the records and
documents. It gives back workload
power at its causes (runs/023-power.rst): the three revisions draw
51.996, 53.229 and 53.232 mW at the workload against 63.25, 64.58
and 64.59 mW in release 1.1 (goal at most 57.0 mW each). All three end
SIGNOFF PASS at every corner and mode with the lock compared, and
`signoff run --release` passes for each (31, 32 and 32 checks
passed). Their own checks pass but one: `slc_frame`'s clock-tree figures
are to equal `slc_eco`'s to the picosecond, and its latest `core_clk`
sink arrives 4 ps earlier (open items), so the make call ended with an
error. Their worst setup and hold slacks are at or above release 1.1's: `slc` +0.125 / +0.058 ns (1.1: +0.112 / +0.052), `slc_eco`
+0.049 / +0.065 ns and `slc_frame` +0.048 / +0.068 ns (1.1:
+0.029 / +0.054). The make call started on commit `51dfa54`; before any
ECO stage ran, its checkout was fast-forwarded to `62009be`, which
changes only `eco/repair.tcl` (read only by the ECO's repair rounds), so
every stage of the run read the files of `62009be` (run record, section
4).

What changed from release 1.1:

- RTL, after the freeze, with the power breakdown of release 1.1 as its
  reason (section "RTL freeze" below): a window map or pT table copy is
  read, and its capture register loaded, only for a present candidate of
  an unmasked sector, and the configuration registers and counters have
  their own clock gates. The function at every port is that of release
  1.1, and the locked bench passes unchanged.
- Clock trees: leaf buffers sized by their load, early twigs delayed
  whole where they leave the tree, and small trim buffers made
  `sg13g2_buf_2` (section 6.5 of the specification): 1,969 clock-tree
  cells in the base against 1,984, drawing 10.60 mW against 13.29.
- Placement, trees and routing are rebuilt. The base's routed repair
  rounds now aim at release 1.1's margins (setup repaired from +0.115 ns
  with a 0.12 ns margin, hold to 0.06 ns), and the ECO's rounds count
  setup as repaired from +0.035 ns.
- The pin-move ECO unroutes the small-wheel trees before its incremental
  global routing starts and gives global routing no Metal2 or Metal4
  capacity in the gcell column at the notch's east-facing edge, where its
  first stage stalled on the new base (run 024's record, section 1); its
  rounds buffer a gate that drives a slowed path's net at over 0.8 ns of
  slew.
- Unchanged: the function at the ports, the pins, the pin order, the
  outline, the floorplan and macro places, and the LEF abstract's
  outline and pins. `slc_frame` is again metal-only against the
  `slc_eco` of the same run.

**Release 1.1** (tag `v1.1`) is the design of commit `b4d7ac5` (merged
into this branch as `c64ccdd`), built in one clean `make signoff` (run
022, runs/022-slot-order.rst). It added the third revision, `slc_frame`,
whose output slots carry the pT code in their top bits for the
central-trigger serializer (slot layouts in the interface's section 3),
as a metal-only ECO on the final database of `slc_eco`. Its figures are
given against release 1.2 below; it stays buildable from its commit.
**Release 1.0.1** (tag `v1.0.1`, commit `a8dd2f7`, run 021) made two
builds of one commit the same byte for byte and moved the base's antenna
diodes with the ECO's input cells (runs/021-clean-release.rst).

## Targets and results

Figures are sign-off's (three corners, its own extraction) unless the
source says otherwise, all from run 024 (release 1.2, commit `62009be`).
The own checks ran on the same databases in the same run. Sign-off
excerpts: runs/route/signoff_excerpt.txt, runs/eco/signoff_excerpt.txt
and runs/frame/signoff_excerpt.txt.

| Target | Requirement | slc (base) | slc_eco (pin move) | slc_frame (slot order) | Source |
|---|---|---|---|---|---|
| Setup, func | 8.3167 ns core clock, 250 ps uncertainty, 5% OCV | +0.125 ns slow, +2.340 typical, +3.214 fast | +0.049 ns slow, +1.578 typical, +2.300 fast | +0.048 ns slow, +1.578 typical, +2.300 fast | sign-off |
| Setup, shift | 40 ns | +3.722 ns slow, +5.507 typical, +6.506 fast | +3.731 ns slow, +5.512 typical, +6.506 fast | +3.709 ns slow, +5.500 typical, +6.499 fast | sign-off |
| Hold, func and shift | every corner | +0.058 ns fast, +0.123 typical, +0.189 slow | +0.065 ns fast, +0.127 typical, +0.195 slow | +0.068 ns fast, +0.127 typical, +0.195 slow | sign-off |
| Worst slack against release 1.1 | at or above 1.1's at the worst corner | setup +0.125 (1.1: +0.112), hold +0.058 (+0.052) | setup +0.049 (+0.029), hold +0.065 (+0.054) | setup +0.048 (+0.029), hold +0.068 (+0.054) | sign-off |
| TNS | 0 | 0 at every corner and mode | 0 at every corner and mode | 0 at every corner and mode | sign-off |
| Power | at most 57.0 mW at the workload | 51.996 mW (1.1: 63.248) | 53.229 mW (64.578) | 53.232 mW (64.585) | sign-off |
| Port budgets | sw_* 3.3 ns (ECO 4.4 ns), cand_* 3.0 ns (ECO 4.2 ns) | sw_* +0.949 ns setup slow, +0.058 hold fast; cand_* +3.800 setup slow, +0.161 hold fast | sw_* +0.314 ns setup slow, +0.069 hold fast; cand_* +2.611 setup slow, +0.157 hold fast | sw_* +0.314 ns setup slow, +0.069 hold fast; cand_* +2.605 setup slow, +0.157 hold fast; cand_frame D pins +1.615 setup slow (slc_eco +1.655), +0.196 hold fast (+0.197) | scripts/port_slack.tcl on sign-off's parasitics |
| Insertion delay, core_clk | at most 2.7 ns, every sink, SRAMs included | 2.054 to 2.486 ns slow, 0.873 to 1.113 fast | 2.060 to 2.505 ns slow (+0.019 on the latest), 0.875 to 1.122 fast (+0.009) | 2.060 to 2.501 ns slow, 0.875 to 1.118 fast: the latest sink 4 ps earlier than in slc_eco, skew 0.441 and 0.243 ns; the own check's identity test fails (open items) | own check, extracted |
| Skew, core_clk | at most 0.6 ns | 0.432 ns slow, 0.240 fast | 0.446 ns slow, 0.247 fast | as slc_eco | own check, extracted |
| Insertion delay and skew, hclk | 2.7 ns, 0.6 ns | 0.599 ns, 0.066 ns slow; 0.248 ns, 0.030 ns fast | 0.599 ns, 0.066 ns slow; 0.248 ns, 0.030 ns fast (as slc) | as slc_eco | own check, extracted |
| Slew, capacitance, fanout | Liberty limits | electrical check passes | electrical check passes | electrical check passes | sign-off |
| Routing, DRC, LVS, antennas | no overflow, no DRC, LVS clean, no antenna | 0 DRC, LVS clean, antenna check passes | 0 DRC, LVS clean, antenna check passes | 0 DRC, LVS clean, antenna check passes | sign-off |
| Static IR drop | 3% per rail, fed at the TopMetal1 pins | VDD 13.7 mV (1.15%), VSS 14.4 mV (1.20%) | VDD 13.9 mV (1.16%), VSS 14.4 mV (1.20%) | VDD 13.9 mV (1.16%), VSS 14.4 mV (1.20%) | sign-off |
| Die area | at most 3,940,000 um2 | 3,935,274 um2 | same outline | same outline | sign-off |
| ECO disturbance | at most 2,000 cells added, removed, resized or moved; no flop added | not applicable | 545 by sign-off (30 added, 0 removed, 9 resized, 506 moved), 776 with the 222 added and 11 moved antenna diodes (own count: 543 cells with a function, 30 added, 9 resized, 504 moved; scripts/eco_changes.py); 1,298 nets rerouted; frozen check: ports, logic, clock tree, pins, pin order and outline unchanged | 0 cells added, removed, resized or moved against slc_eco (limit 0); 110 nets rerouted; ports, clock tree, base layers (fill included), pins, pin order, outline and TopMetal1 unchanged | sign-off, own count |
| Scan | 8 chains shift through the final netlist | pass, 386 to 387 flops (core), 137 (hclk) | pass, same chains | pass, same chains | own check |
| Four-state | no unknown control output after reset | pass, RTL and netlist | same RTL | pass, patched RTL and its netlist | own check |
| Latency | constant, at most 9 cycles | 8 cycles in every bench run | 8 cycles (same RTL, equivalence proved) | 8 cycles on the patched bench | bench, sign-off goals |
| Throughput | one crossing per 3 cycles | 3.000 cycles per crossing | 3.000 | 3.000 | bench, test=workload |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | passed | passed | passed on the patched copy | sign-off |
| Size | about 32,000 cells | 35,799 cells at synthesis by sign-off's count (MATCH_SEGMENTS 11); 46,013 placed | same netlist; 46,265 placed | 35,751 cells at synthesis of the patched RTL; 46,265 placed, the cells of slc_eco | sign-off |
| Utilization | 46% at floorplan | 45.6% at floorplan | same floorplan | same floorplan | run 016 |
| Sign-off | SIGNOFF PASS at every corner and mode | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed | SIGNOFF PASS, 31 checks passed | sign-off |

The flow's own timing view reads the worst setup and hold within 1 ps of
sign-off on the same database (runs 008, 014 and 018; run 024: +0.125 /
+0.059 ns on the base's view against sign-off's +0.125 / +0.058).

### Power by revision

Sign-off's instance table of each revision, grouped by
`scripts/power_breakdown.py` (runs/route/power_breakdown.txt,
runs/eco/power_breakdown.txt and runs/frame/power_breakdown.txt, with the
tables by unit), release 1.1 (run 022) against release 1.2 (run 024), in
mW:

| Group | slc 1.1 | slc 1.2 | slc_eco 1.1 | slc_eco 1.2 | slc_frame 1.1 | slc_frame 1.2 |
|---|---|---|---|---|---|---|
| SRAM macros | 22.05 | 15.84 | 22.05 | 15.84 | 22.05 | 15.84 |
| Clock tree (buffers, trims, gates) | 13.29 (1,984 cells) | 10.60 (1,969) | 13.31 (1,984) | 10.62 (1,969) | 13.31 (1,984) | 10.62 (1,969) |
| Flip-flops | 10.85 | 9.57 | 10.88 | 9.59 | 10.88 | 9.59 |
| Hold cells | 0.71 (777 cells) | 0.80 (809) | 0.67 (780) | 0.70 (809) | 0.67 (780) | 0.70 (809) |
| Other logic | 16.35 | 15.18 | 17.67 | 16.47 | 17.68 | 16.48 |
| Total | 63.25 | 52.00 | 64.58 | 53.23 | 64.58 | 53.23 |

The macros lost 6.21 mW because a copy is no longer read for an absent
candidate or a masked sector, the clock tree 2.68 mW by its sized leaves
and trims (the tree cells stand in `slc_eco` as in `slc`), the flops 1.28
mW, most of it the configuration registers and counters behind their
own gates, and the other logic 1.16 mW, most of it in the match arrays, whose inputs
no longer change for an absent candidate. The ECO adds 1.23 mW to the
base in release 1.2 (1.33 in 1.1), most of it in the port buffers (+0.98
mW): the small-wheel input buffers that drive from the new pins to their
registers.

## RTL freeze

The RTL was frozen at commit `ccbb8c1`. It changed once after the freeze,
in commit `1f188a6` for release 1.2, with the power breakdown of run 021
as its reason (runs/023-power.rst): the eight macros drew 22.05 of
63.25 mW and were read in both slots of every unmasked crossing, also for
absent candidates, and the configuration registers and counters ran on
the free clock. A copy is now read, and its capture register loaded, only
for a candidate whose valid bit is 1, and the configuration and the four
counters have their own clock gates. The function at every port is that
of release 1.1, and the locked bench passes unchanged. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification with floorplan, grid and clock trees, ports and registers, integration notes, review findings |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | Python reference model, its tests and the vector generator |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors written by the model's generator |
| tests/four_state/, tests/counter_wrap/ | benches of the own checks: four-state run, counters carried into bit 27 |
| constraints/ | SDC of the functional and scan-shift modes |
| flow/ | Yosys and OpenROAD scripts of the base, one per stage |
| eco/ | pin-move ECO scripts on the base's routed database, its constraint patch and make rules; eco/frame/ and eco/qual/ the stage scripts of the slot-order and quality-1 veto ECOs and the patches of their design copies; shared make templates of a patched design copy and of a metal-only revision |
| mk/ | make rules of the hand-off views, the stage power estimate and the clock-path listing |
| scripts/ | own checks, view writers, pin order generator, power breakdown and estimate |
| handoff/ | committed pin order of each revision, generated from its database |
| signoff/ | sign-off configurations of the four revisions and the locked limits |
| runs/ | run table, run records, pictures and report excerpts |

## Tools

The flow needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, GNU patch, the IHP SG13G2 PDK in `$PDK_ROOT`
and the OpenROAD flow scripts' platform files in `$FLOW_HOME`. The sign-off
is the machine's `signoff` command, configured in `signoff/slc.toml`,
`signoff/slc_eco.toml`, `signoff/slc_frame.toml` and `signoff/slc_qual.toml`.
Only its SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/slc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, `signoff run --early` on the placed database, and for
the ECO `signoff run signoff/slc_eco.toml --only lock,design` on its patched
constraints and the pin-side check of its pin move on the placed database,
and for the slot-order and quality-1 veto revisions `signoff run
signoff/slc_frame.toml --only lock,design,bench` and the same for
`signoff/slc_qual.toml` on their patched design copies.
`make place` builds the placed database in build/flow/, and each stage is
redone only when the content of its inputs changes.

    make stage-power STAGE=4_cts

estimates a stage's workload power (typical corner) to judge layout and
RTL ideas between sign-off runs. It traces the workload test on the RTL
with Verilator, puts the stream window's activity on the stage's flops,
clock gates, macro outputs and inputs, and propagates it through the rest,
so it is an estimate and no sign-off figure (on run 021's final database
it read 63.78 mW against sign-off's 63.25, with the macros 30% low and the
logic between flops 47% high). `scripts/power_breakdown.py TABLE
[--compare BEFORE]` groups such a table, or sign-off's
build/signoff/REV/power/instances.tsv, by cause and by unit, and `make
clock-paths PATHS_DB=...` lists every core_clk sink's arrival, gate,
stages and leaf as the clock trim reads them.

    make signoff

rebuilds every stage of the base from synthesis to the GDS
(build/flow/6_final.gds), repairing the routed block in up to five rounds
on the parasitics that sign-off extracts (stages 5_3 to 5_7). It then runs
`signoff run signoff/slc.toml` while `make eco` builds the pin-move ECO in
build/eco on a copy of the base's final database and `make frame-design
frame-synth` writes the slot-order revision's patched design copy and its
netlist; then `signoff/slc_eco.toml` while `make frame` builds `slc_frame`
in build/frame on a copy of `slc_eco`'s final database (stages 1_connect,
2_route, 6_final); then `signoff/slc_frame.toml` while `make qual-design
qual-synth qual` builds `slc_qual` in build/qual on a copy of
`slc_frame`'s final database from the base's spare cells; then
`signoff/slc_qual.toml`. It runs the own checks of the four revisions
(scan shift, four-state run, insertion delay and skew per domain and
corner, spare cells against the base's plan, for the ECOs the difference
from the revision they start from and the pin-side check, for `slc_frame`
and `slc_qual` the four-state run on their patched RTL, the earlier bench's
expected failure on it and the masks against the start, and for the base
the counters carried into bit 27 by `make check-counter-wrap`, about 10
minutes), the port slack of each, and builds the hand-off views. With `SIGNOFF_ARGS=--record` it renews runs/signoff.csv, whose
figures later runs are held to.

`make frame-design` applies the patches in eco/frame/ (rank unit's slot
assignment, model layout, bench, four-state bench) to a copy under
build/frame/design and writes its design file with vectors from the
copy's generator; the released RTL, model, bench and vectors stay as they
are. `make frame-released-bench` passes only when the released bench
fails on the patched RTL (runs/frame/released_bench.txt). `make
qual-design` applies the slot-order patches and then those in eco/qual/
(quality-1 veto in the register file, the aligner and both match arrays,
model and generator, bench with its run `+test=veto +seed=11`, four-state
bench) to a copy under build/qual/design, and `make qual-frame-bench`
passes only when `slc_frame`'s bench fails on the veto RTL
(runs/qual/frame_bench.txt).

Every layout stage and every sign-off run runs under `flow/watch.py`. It
stops a stage whose detailed router has not lowered its violation count
for `ROUTE_STALL_PASSES` passes (10), with an error (FLW-0301) that names
the violations and their place from the router's report of the last
pass, and it stops whatever runs when the wall-time budget of the make
call ends (`BUDGET_MINUTES`, 300 minutes from its start, FLW-0302), so
that a run leaves a working session time to land. In run 021 the two
revisions took 3 h 19 min from an empty folder in one call of make, and
in run 022 the three took 4 h 02 min, both with the other run on the same
15 cores for part of the time; in run 024 the three took 3 h 39 min, with
trials on the same cores for the first two hours.

Two builds of one commit at one thread count gave the same databases,
byte for byte, in every stage of both revisions in run 020, one of them
under another path with 3,000 more bytes of environment, and run 021's
clean build gave them again;
`scripts/db_compare.py` compares two databases cell by cell and wire by
wire.

    make views

writes the hand-off views of each revision into build/views/REV/: GDS, a
LEF abstract with the L outline on the OVERLAP layer, Liberty at each corner
(each written in a session of its own from constraints without a driving
cell), the final and the power-aware netlist, sign-off's SPEF at each
corner, stand-alone SDC of each mode and the pin order. It needs the
revision's sign-off run first. `make publish-route` copies the pictures and
the ECO reach estimate of `make eco-reach` to runs/route, and `make
publish-eco` the ECO's picture and excerpts of its timing, sign-off and
clock-tree difference to runs/eco, with both sign-off summaries and the
ECO's cell count of `scripts/eco_changes.py`; `make publish-release` runs
`signoff run --release` for the three revisions and writes their summaries
to runs/route/release.txt, runs/eco/release.txt and runs/frame/release.txt;
`make publish-frame` copies `slc_frame`'s picture, reconnections, mask
comparison, clock-tree difference and sign-off excerpt to runs/frame. The summaries leave out
the build machine's log folder and, in a checkout without the lock, the
lock check's N/A line.

## Open items

signoff/pending holds no row: every check that ran passes. Release 1.3
is not done; what stands between this branch and it:

- Release 1.3 needs one clean `make signoff THREADS=8
  SIGNOFF_ARGS=--record` of the release commit that builds and signs off
  the four revisions, with `signoff run --release` for each. Run 026
  built three of them from commit `2486bec`, before the veto revision
  was in make signoff, and `slc_qual` was built on a copy of its
  `slc_frame` only (runs/026-spares.rst, section 4).
- In run 026 the base ended at +0.1228 ns setup, 2 ps below release
  1.2's +0.1247, and `slc_eco` at +0.0392 ns setup and +0.0579 ns hold
  against release 1.2's +0.0486 and +0.0651, because the routed rounds
  stopped at floors set for release 1.1's margins. The floors now stand
  at +0.130 ns for the base and +0.055 ns setup and +0.070 ns hold for
  the ECO (commit `2370113`); one more round on copies of run 026's
  databases reached +0.149 ns for the base and +0.070 ns setup for the
  ECO, whose hold stayed at +0.058 ns, so `slc_eco`'s hold is expected
  to stay below release 1.2's. Its cause is not traced yet.
- The spare flops are the earliest and the latest `core_clk` sink of
  the base in run 026 (`spare_r10_flop0` at 1.991 ns and
  `spare_b12_flop1` at 2.389 ns slow, skew 0.398 ns within 0.6), since
  a lone bank's leaf buffer serves few sinks; the clock trim does not
  treat them apart.
- `slc_qual`'s trial layout on run 026's `slc_frame` (runs/026-spares.rst,
  section 4) routes clean with the clock wiring held, but six long new
  nets stay over the antenna ratio (204 to 346 against 200 on Metal3 or
  Metal4), which jumpers after detailed routing cannot mend, and setup
  misses by 1.918 ns at the slow corner on the veto's complement, which
  one `sg13g2_inv_1` drives to all 11 gates of an array spread over about
  660 um. Both are to be mended by the choice of spares (the banks'
  buffers and inverters near each group of gates) and by wiring, before
  the release run. Holding every routed net through that route left
  shorts at the new pins that the router could not clear, so the route
  holds the clock wiring only, as `slc_frame`'s does.
- The quality gates of the veto take spares up to 664 um from the
  "quality not 0" gates, because placement puts those gates beside the
  segment registers in the small-wheel corner, where the spare plan
  places none (specification, section 8.4).
- The power check takes a macro's A_MEN and A_REN as independent; both
  are one signal here, so the macros' figure falls with the square of
  the read duty (28%), while the skipped reads save about 15% of the
  read power.
- The ECO's repair scope is a decision of this design: besides the
  small-wheel trees (the pins' input cells, their repeaters and hold
  cells), its rounds may size and buffer the combinational cells of base
  paths that miss after its routing or come within the rounds' floor of
  missing, and the cells that those paths' nets drive, and it buffers a
  gate on such a path that drives its net at over 0.8 ns of slew (at that
  slew an `sg13g2_buf_8` saves 0.28 to 0.36 ns after the kit's weak
  gates, `scripts/weak_driver_gain.tcl`). The reason is that the moved
  nets' wires add coupling to routed base wires beside them (run 018: a
  sector A path went from +0.002 to -0.533 ns with its own wires
  unchanged), and such a path can be mended only on its own cells or by
  moving the new wires, which the corridor below the notch has no room
  for. Registers, macros, spares and the clock tree stay closed, and the
  frozen check holds them.
- Sign-off's frozen figures leave the antenna diodes out, and its cells
  moved can differ by a few from the own count of cells with a function;
  report.json does not say which cells they are (as in run 020, section 5).
- `slc_frame` and `slc_qual` are metal-only against the revision of the
  same run only. A build with other tools or another thread count has
  not been compared.
- Each bench reads one frame layout and one COIN_REQ width: `make
  frame-released-bench` and `make qual-frame-bench` show the earlier
  bench failing on the later RTL, and no bench runs one copy of the RTL
  in every layout.
- The late-sink move of the clock trim ignores the macros between a sink
  and its new buffer (runs/011-clock-skew.rst).
- The extraction, which sign-off also runs, can cut a net in two where a
  router wire chains two paths through a crowded via stack (run 009).
  Stage 5_3 buffers such a net, found by query. This is a fault of the
  extraction in the `signoff` command as well, mitigated in the layout,
  not fixed.
- Three mutants survive sign-off's draw (tb/README.rst, section 5.2): the
  request synchronizer's first stage without reset, which is unobservable
  at the ports; the table port's free signal without its crossing terms,
  which only a pulse on `scan_en` can show, since the handshake decodes
  the next access at least three core cycles after the masking write;
  and bit 27 of a counter's increment, which the own check `make
  check-counter-wrap` catches in about 10 minutes, outside the bench's
  40 s.
