# slc: small-wheel coincidence unit

`slc` is the small-wheel coincidence unit of an endcap muon trigger ASIC in
IHP SG13G2. Every bunch crossing (every third cycle of the 120.24 MHz core
clock) it takes eight big-wheel candidates and sixteen small-wheel segments,
looks up a window and a pT code for each candidate in eight SRAM macros,
matches every candidate against the segments of its sector and the sector
overlap, and sends the four highest candidates to the central-trigger
serializer 8 cycles after the big-wheel strobe. A 32-bit AHB-Lite slave on the
50 MHz fabric clock loads the tables and holds the configuration and counters.

![Routed layout of the base, run 019](runs/route/layout.png)

**Release 1.0** is the design of commit `0f9f019` (run 019): both
revisions end SIGNOFF PASS at every corner and mode from one clean `make
signoff`, the own checks pass on both, and `signoff run --release` passes
for each revision, run from this repository (lock compared) on run 019's
build, when the repository differed from `0f9f019` only in documents, run
records, the publish target, runs/signoff.csv and the emptied pending
list. The base `slc` reads +0.098 ns of setup and +0.049 ns of hold at
its worst corners, the pin-move ECO `slc_eco` +0.007 ns and +0.059 ns,
with 536 cells added, removed, resized or moved against the base.

Both revisions come from one `make signoff THREADS=8 SIGNOFF_ARGS=--record`
on an empty build folder at commit `0f9f019` (run 019,
runs/019-clean-run.rst): the base `slc` through synthesis, placement, the
clock trees, routing and up to five repair rounds on sign-off's extraction;
its sign-off; the pin-move ECO `slc_eco` on a copy of the base's final
database (the small-wheel pins moved to the notch's east-facing edge, their
input cells pulled after them, up to four repair rounds); its sign-off; the
own checks of both and the hand-off views. The way there is in runs 015 to
018: the ECO's moved nets first did not route through the corridor below
the notch (run 015), so the notch was narrowed (run 016); the repair's
estimate was scaled to sign-off's extraction (run 017); and the ECO was
given antenna diodes ahead of routing and a repair that may size and
buffer the base paths that its new wires slow by coupling (run 018).

## Targets and results

Figures are sign-off's (three corners, its own extraction) unless the
source says otherwise, all from run 019 (commit `0f9f019`); the own
checks ran on the same databases in the same run. Sign-off excerpts:
runs/route/signoff_excerpt.txt and runs/eco/signoff_excerpt.txt.

| Target | Requirement | slc (base) | slc_eco (pin move) | Source |
|---|---|---|---|---|
| Setup, func | 8.3167 ns core clock, 250 ps uncertainty, 5% OCV | +0.098 ns slow, +2.534 typical, +3.342 fast | +0.007 ns slow, +1.743 typical, +2.397 fast | sign-off |
| Setup, shift | 40 ns | +3.177 ns slow, +5.134 typical, +6.256 fast | +3.144 ns slow, +5.115 typical, +6.245 fast | sign-off |
| Hold, func | every corner | +0.049 ns fast, +0.107 typical, +0.207 slow | +0.059 ns fast, +0.135 typical, +0.226 slow | sign-off |
| Hold, shift | every corner | +0.049 ns fast, +0.107 typical, +0.207 slow | +0.059 ns fast, +0.135 typical, +0.226 slow | sign-off |
| TNS | 0 | 0 at every corner and mode | 0 at every corner and mode | sign-off |
| Port budgets | sw_* 3.3 ns (ECO 4.4 ns), cand_* 3.0 ns (ECO 4.2 ns) | sw_* +1.359 ns setup slow, +0.049 hold fast; cand_* +3.575 setup slow, +0.390 hold fast | sw_* +0.603 ns setup slow, +0.068 hold fast; cand_* +2.391 setup slow, +0.385 hold fast | sign-off |
| Insertion delay, core_clk | at most 2.7 ns, every sink, SRAMs included | 1.912 to 2.409 ns slow, 0.839 to 1.066 fast | 1.930 to 2.426 ns slow (+0.017 on the latest), 0.850 to 1.071 fast (+0.005) | own check, extracted |
| Skew, core_clk | at most 0.6 ns | 0.497 ns slow, 0.227 fast | 0.496 ns slow, 0.222 fast | own check, extracted |
| Insertion delay and skew, hclk | 2.7 ns, 0.6 ns | 0.592 ns, 0.015 ns slow; 0.248 ns, 0.011 ns fast | 0.592 ns, 0.015 ns slow; 0.248 ns, 0.011 ns fast | own check, extracted |
| Slew, capacitance, fanout | Liberty limits | electrical check passes | electrical check passes | sign-off |
| Routing, DRC, LVS, antennas | no overflow, no DRC, LVS clean, no antenna | 0 DRC, LVS clean, antenna check passes | 0 DRC, LVS clean, antenna check passes | sign-off |
| Static IR drop | 3% per rail, fed at the TopMetal1 pins | VDD 19.4 mV (1.62%), VSS 16.4 mV (1.37%) | VDD 19.6 mV (1.63%), VSS 16.4 mV (1.37%) | sign-off |
| Power | workload stream | 63.2 mW | 64.6 mW | sign-off |
| Die area | at most 3,940,000 um2 | 3,935,274 um2 | same outline | sign-off |
| ECO disturbance | at most 2,000 cells added, removed, resized or moved; no flop added | not applicable | 536 (26 added, 0 removed, 18 resized, 492 moved); 1,304 nets rerouted; frozen check: ports, logic, clock tree, pins, pin order and outline unchanged | sign-off |
| Scan | 8 chains shift through the final netlist | pass, 386 to 387 flops (core), 137 (hclk) | pass, same chains | own check |
| Four-state | no unknown control output after reset | pass, RTL and netlist | same RTL | own check |
| Latency | constant, at most 9 cycles | 8 cycles in every bench run | 8 cycles (same RTL, equivalence proved) | bench, sign-off goals |
| Throughput | one crossing per 3 cycles | 3.000 cycles per crossing | 3.000 | bench, test=workload |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | passed | passed | sign-off |
| Size | about 32,000 cells | 35,862 cells at synthesis by sign-off's count (MATCH_SEGMENTS 11); 46,296 placed | same netlist; 46,611 placed | sign-off |
| Utilization | 46% at floorplan | 45.6% at floorplan | same floorplan | run 016 |
| Sign-off | SIGNOFF PASS at every corner and mode | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | sign-off |

The flow's own timing view reads the worst setup and hold within 1 ps of
sign-off on the same database (runs 008, 014 and 018).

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
whose figures later runs are held to. On 8 threads run 019 took
3 h 17 min from an empty folder (base stages about an hour, the ECO's stages about two, each sign-off 20 to 25 minutes), beside other runs on the same 15 cores. A stage of the ECO stops with an error when the detailed
router leaves violations after 64 passes. Two builds of one commit at one
thread count are not identical (from the resize stage on, run 018), so a
rebuild lands a few picoseconds either side of the figures above.

    make views

writes the hand-off views of each revision into build/views/REV/: GDS, a
LEF abstract with the L outline on the OVERLAP layer, Liberty at each corner
(each written in a session of its own from constraints without a driving
cell), the final and the power-aware netlist, sign-off's SPEF at each
corner, stand-alone SDC of each mode and the pin order. It needs the
revision's sign-off run first. `make publish-route` copies the pictures and
the ECO reach estimate of `make eco-reach` to runs/route, and `make
publish-eco` the ECO's picture and excerpts of its timing, sign-off and
clock-tree difference to runs/eco, with the base's sign-off excerpt.

## Open items

signoff/pending holds no row: every check of both revisions passes.

- Setup margins are small: +0.098 ns in the base and +0.007 ns in the
  ECO at the slow corner (run 019). The repair rounds repair until setup
  reads +0.010 ns on the flow's view, which reads sign-off's figure to
  within a picosecond. The ECO's worst path (segment_q[49] to sector A's
  pass_q[73]) is a base path that its rounds open only once it misses, so
  its last two rounds changed nothing and it ends at +0.007 ns. Two builds of one commit differ by some tens of
  picoseconds (run 018: +0.001 ns in one build of the same base scripts),
  so a rebuild can land either side of these figures.
- The ECO's repair scope is a decision of this design: besides the
  small-wheel trees (the pins' input cells, their repeaters and hold
  cells), its rounds may size and buffer the combinational cells of base
  paths that miss after its routing or come within +0.010 ns of missing,
  and the cells that those paths' nets drive. The reason is that the
  moved nets' wires add coupling to routed base wires beside them (run
  018: a sector A path went from +0.002 to -0.533 ns with its own wires
  unchanged), and such a path can be mended only on its own cells or by
  moving the new wires, which the corridor below the notch has no room
  for. Registers, macros and the clock tree stay closed, and the frozen
  check holds them.
- The late-sink move of the clock trim ignores the macros between a sink
  and its new buffer; the latest core_clk sink comes from it
  (runs/011-clock-skew.rst).
- The extraction, which sign-off also runs, can cut a net in two where a
  router wire chains two paths through a crowded via stack (run 009).
  Stage 5_3 buffers such a net, found by query. This is a fault of the
  extraction in the `signoff` command as well, mitigated in the layout,
  not fixed.
- Two mutants survive (a table write that also loads an unused capture
  register, and the request synchronizer's first stage without reset); both
  are judged unobservable at the ports and are listed in tb/README.rst.
