# slc: small-wheel coincidence unit

`slc` is the small-wheel coincidence unit of an endcap muon trigger ASIC in
IHP SG13G2. Every bunch crossing (every third cycle of the 120.24 MHz core
clock) it takes eight big-wheel candidates and sixteen small-wheel segments,
looks up a window and a pT code for each candidate in eight SRAM macros,
matches every candidate against the segments of its sector and the sector
overlap, and sends the four highest candidates to the central-trigger
serializer 8 cycles after the big-wheel strobe. A 32-bit AHB-Lite slave on the
50 MHz fabric clock loads the tables and holds the configuration and counters.

![Routed layout of run 017 (current floorplan)](runs/route/layout.png)

The base revision `slc` of the current floorplan (commit `ebd5e9b`) ends
SIGNOFF PASS with 29 checks passed (run 017, runs/route/signoff.txt), and
the own checks (scan shift through all eight chains, the four-state run on
RTL and netlist, insertion delay and skew per domain at the slow and fast
corners) pass on the same database. The build started on an empty build
folder at 04:05 and was made by several make invocations while the flow
changed (the pull left out, two repair rounds added, the repair's estimate
corrected); each stage is stamped by the content of its inputs, and
`make signoff THREADS=6 SIGNOFF_ARGS=--record` on a checkout of `ebd5e9b`
then rebuilt none of them before the GDS, so every stage is that commit's.
It is not one clean `make signoff` run, which release 1.0 needs. The same
run built the base's hand-off views (`make views`, run 017 section 10).

The pin-move ECO `slc_eco` is not signed off: its first stage on that base
ended with 2 router violations at its pass limit and stopped (FLW-0224),
and on a trial final base the stage left a base path at -0.533 ns that the
ECO's repair may not touch (runs/017-repair-rounds.rst). Release 1.0 has
not been made.

How the current floorplan came about: the ECO could not be routed on run
014's base (run 015), because all 349 moved nets cross the corridor below
the notch, where the base's wires took 714 of 1,258 Metal2 and Metal4
tracks. Commit `80269c4` narrowed the notch as far as the base's
small-wheel pin row allows (134 more tracks) and pulled the part of sector
A's match array that global placement leaves south of the corner into
channel A. The pull strung the best-segment logic out over 470 um; that
base read -1.180 ns after its first repair round (runs 016, 017), so
commit `753a9fa` leaves the pull out and keeps the notch. The repair rounds
then stalled near -0.2 ns, because the repair's placement estimate read
less wire capacitance than sign-off's extraction; commit `1f37c32` scales
it as sign-off scales the extraction and stops pin swaps, and the rounds
closed at +0.067 ns after the second.

## Targets and results

Figures of the base are from run 017 (commit `ebd5e9b`, current
floorplan), read from sign-off's report and runs/signoff.csv; the own
checks are from the same database. Timing is sign-off's, at its three
corners with its own extraction. The ECO revision has no final database, so
none of its figures is signed off; the ECO column gives the trials of runs
016 and 017 where one exists. Run 014's figures (former floorplan) are in
runs/014-signoff.rst.

| Target | Requirement | slc (run 017) | slc_eco | Source |
|---|---|---|---|---|
| Setup, func | 8.3167 ns core clock, 250 ps uncertainty, 5% OCV | +0.067 ns slow, +2.524 ns typical, +3.336 ns fast | no final database | sign-off |
| Setup, shift | 40 ns | +3.168 ns slow, +5.128 ns typical, +6.253 ns fast | no final database | sign-off |
| Hold | every corner and mode | +0.052 ns fast, +0.117 ns typical, +0.207 ns slow (both modes) | no final database | sign-off |
| TNS | 0 | 0 at every corner and mode | no final database | sign-off |
| Port budgets | sw_* 3.3 ns (ECO 4.4 ns), cand_* 3.0 ns (ECO 4.2 ns) | sw_* +1.374 ns setup slow, +0.052 ns hold fast; cand_* +3.573 ns setup slow, +0.391 ns hold fast | trial on run 016's stage 5_2 database (pulled base): sw_* +1.154 ns setup, +0.191 ns hold (worst corners); cand_* +3.120 ns setup | sign-off, flow trial |
| Insertion delay, core_clk | at most 2.7 ns, every sink, SRAMs included | 2.404 ns slow, 1.064 ns fast | no final database | own check, extracted |
| Skew, core_clk | at most 0.6 ns | 0.493 ns slow, 0.224 ns fast | no final database | own check, extracted |
| Insertion delay and skew, hclk | 2.7 ns, 0.6 ns | 0.592 ns, 0.015 ns slow; 0.248 ns, 0.011 ns fast | no final database | own check, extracted |
| Slew, capacitance, fanout | Liberty limits | no pin over a limit | no final database | sign-off |
| Routing, DRC, LVS | no overflow, no DRC, LVS clean | overflow 0 at global route; 0 router markers, 0 DRC, LVS clean | moved nets: 0 router markers after eleven passes on the stage 5_2 database of the notch-only base (run 017) and after sixteen on its final database (trial); 1,166 on run 014's base (run 015) | sign-off, runs 015 to 017 |
| Antennas | none | none | no final database | sign-off |
| Static IR drop | 3% per rail, fed at the TopMetal1 pins | 19.1 mV (1.59%) on the worse rail | no final database | sign-off |
| Power | workload stream | 63.3 mW | no final database | sign-off |
| Die area | at most 3,940,000 um2 | 3,935,274 um2 | same outline | sign-off |
| ECO disturbance | at most 2,000 cells added, resized or moved, no flop added | not applicable | first stage: 450 cells added, moved or resized on the notch-only base's stage 5_2 database, 487 on its final database (trials, run 017); not final | run 017 |
| Scan | 8 chains shift through the final netlist | pass, 386 to 387 flops (core), 137 (hclk) | no final database | own check |
| Four-state | no unknown control output after reset | pass, 773 cycles, RTL and netlist | same RTL | own check |
| Latency | constant, at most 9 cycles | 8 cycles in every bench run | same RTL | bench |
| Throughput | one crossing per 3 cycles | 3.000 cycles per crossing | same RTL | bench, test=workload |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | passed | same RTL | sign-off |
| Size | about 32,000 cells | 35,862 cells at synthesis by sign-off's count (MATCH_SEGMENTS 11) | same netlist | sign-off |
| Utilization | 46% at floorplan | 45.6% at floorplan (narrower notch); 46.0% in run 014 | same floorplan | runs 003, 016 |
| Sign-off | SIGNOFF PASS at every corner and mode | SIGNOFF PASS, 29 checks (run 017; not one clean `make signoff`) | not run | sign-off |

The flow's own timing view reads the worst setup and hold within 1 ps of
sign-off on the same database (runs 008 and 014).

## RTL freeze

The RTL is frozen at commit `ccbb8c1`, its last change. The runs of this
full pass (placement, trees, routing and the whole sign-off runs of runs
006 and 007) called for no RTL change: every miss they found had its cause
in the flow and was closed there. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification with floorplan, grid and clock trees, ports and registers, integration notes, review findings |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | Python reference model, its tests and the vector generator |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors written by the model's generator |
| constraints/ | SDC of the functional and scan-shift modes |
| flow/ | Yosys and OpenROAD scripts of the base, one per stage |
| eco/ | pin-move ECO scripts on the base's routed database, its constraint patch and make rules |
| mk/ | make rules of the hand-off views |
| scripts/ | own checks, view writers, pin order generator |
| handoff/ | committed pin order of each revision, generated from its database |
| signoff/ | sign-off configurations of both revisions and the locked limits |
| runs/ | run table, run records, pictures and report excerpts |

## Tools

The flow needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, GNU patch, the IHP SG13G2 PDK in `$PDK_ROOT`
and the OpenROAD flow scripts' platform files in `$FLOW_HOME`. The sign-off
is the machine's `signoff` command, configured in `signoff/slc.toml` and
`signoff/slc_eco.toml`. Only its SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/slc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, `signoff run --early` on the placed database, and for
the ECO `signoff run signoff/slc_eco.toml --only lock,design` on its patched
constraints and the pin-side check of its pin move on the placed database.
`make place` builds the placed database in build/flow/, and each stage is
redone only when the content of its inputs changes.

    make signoff

rebuilds every stage of the base from synthesis to the GDS
(build/flow/6_final.gds), repairing the routed block in up to five rounds
on the parasitics that sign-off extracts (stages 5_3 to 5_7). It then runs
`signoff run signoff/slc.toml` while `make eco` builds the ECO in build/eco
on a copy of the base's final database, signs off the ECO with
`signoff/slc_eco.toml`, runs the own checks on both revisions (scan shift,
four-state run, insertion delay and skew per domain and corner, and for the
ECO the difference from the base and the pin-side check), and builds the
hand-off views. With `SIGNOFF_ARGS=--record` it renews runs/signoff.csv,
whose figures later runs are held to. On 8 threads the base flow takes
about an hour and its sign-off run about 25 minutes (run 014; the pulled
base of runs 016 and 017 routed much more slowly). The ECO's stages stop with an error
when the detailed router leaves violations after sixteen passes.

    make views

writes the hand-off views of each revision into build/views/REV/: GDS, a
LEF abstract with the L outline on the OVERLAP layer, Liberty at each corner
(each written in a session of its own from constraints without a driving
cell), the final and the power-aware netlist, sign-off's SPEF at each
corner, stand-alone SDC of each mode and the pin order. It needs the
revision's sign-off run first. `make publish-route` copies the pictures and
the ECO reach estimate of `make eco-reach` to runs/route.

## Open items

signoff/pending holds one row, for the ECO revision, which has no final
database. The run records say what was tried.

- The base of the current commit is signed off (run 017) but not from one
  clean `make signoff` run, and the ECO is not signed off, so release 1.0
  is not made. A clean run of the next commit is the first step.
- flow/global_place.tcl still defines the pull's procedures; the call is
  left out, and they go with the next change of that stage.
- The pin-move ECO is not signed off. On the notch-only base its first
  stage routes the moved nets clean, but on that base's final database the
  stage left a base path of sector A's match array at -0.533 ns of setup
  (+0.002 ns on the base): after the stage's routing its nets read more
  capacitance (0.035 to 0.054 pF on one), and the ECO's repair, confined to
  the small-wheel trees, may not touch them. On the signed-off base its
  first stage (489 cells added, moved or resized, 838 nets routed again)
  left 2 router violations at its pass limit and stopped; its repair rounds, fill, GDS, sign-off, frozen check and
  views have not run on a final base (run 017, section 8).
- The ECO's small-wheel inputs read +1.154 ns of setup slack at the slow
  corner and +0.191 ns of hold at the fast corner in the trial of run 016
  (flow timing view on the first stage's extraction, 4.4 ns budget, pulled
  base, not repaired); no signed-off figure exists.
- Setup margin of the base is +0.067 ns at the slow corner (run 017;
  +0.017 ns in run 014). The
  buffers on near-limit SRAM outputs add a stage to the read paths, and the detailed
  router does not repeat exactly, so a rebuild can land a few tens of
  picoseconds either side.
- The late-sink move of the clock trim ignores the macros between a sink
  and its new buffer; the latest core_clk sink comes from it
  (runs/011-clock-skew.rst).
- The extraction, which sign-off also runs, can cut a net in two where a
  router wire chains two paths through a crowded via stack (run 009).
  Stage 5_3 buffers such a net, found by query; no net needed it in runs
  012 to 014. This is a fault of the extraction in the `signoff` command
  as well, mitigated in the layout, not fixed.
- Two mutants survive (a table write that also loads an unused capture
  register, and the request synchronizer's first stage without reset); both
  are judged unobservable at the ports and are listed in tb/README.rst.
