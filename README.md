# slc: small-wheel coincidence unit

`slc` is the small-wheel coincidence unit of an endcap muon trigger ASIC in
IHP SG13G2. Every bunch crossing (every third cycle of the 120.24 MHz core
clock) it takes eight big-wheel candidates and sixteen small-wheel segments,
looks up a window and a pT code for each candidate in eight SRAM macros,
matches every candidate against the segments of its sector and the sector
overlap, and sends the four highest candidates to the central-trigger
serializer 8 cycles after the big-wheel strobe. A 32-bit AHB-Lite slave on the
50 MHz fabric clock loads the tables and holds the configuration and counters.

![Routed layout](runs/route/layout.png)

The block is signed off at its targets: `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit `e285f14` rebuilt every stage from synthesis
to the GDS and ended SIGNOFF PASS at every corner in both modes
(runs/route/signoff.txt, run 007), and the own checks of the same run
passed. The pin-move ECO with tighter budgets is not yet done.

## Targets and results

Figures are from the whole `make signoff SIGNOFF_ARGS=--record` run of run
007 (runs/007-route-eco.rst) on a clean checkout of commit `e285f14`, read
from its report and runs/signoff.csv; the own checks are from the same run.
Timing is sign-off's, at its three corners with its own extraction.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Setup, func | 8.3167 ns core clock, 250 ps uncertainty, 5% OCV | +0.126 ns slow, +2.580 ns typical, +3.345 ns fast | sign-off |
| Setup, shift | 40 ns | +3.437 ns slow | sign-off |
| Hold | every corner and mode | +0.080 ns fast, +0.141 ns typical, +0.214 ns slow (both modes) | sign-off |
| Insertion delay, core_clk | at most 2.7 ns, every sink, SRAMs included | 2.329 ns slow, 1.125 ns fast | own check, extracted |
| Skew, core_clk | at most 0.6 ns | 0.581 ns slow, 0.307 ns fast | own check, extracted |
| Insertion delay and skew, hclk | 2.7 ns, 0.6 ns | 0.587 ns, 0.038 ns slow | own check, extracted |
| Clock slew | 150 ps (sign-off's limit) | 120.5 ps at typical | sign-off |
| Routing, DRC, LVS | no overflow, no DRC, LVS clean | overflow 0 at global route; 0 router markers, 0 DRC, LVS clean | sign-off |
| Antennas | none | none | sign-off |
| Static IR drop | 3% per rail, fed at the TopMetal1 pins | 1.37% (16.4 mV) | sign-off |
| Power | workload stream | 61.8 mW (clock 11.7 mW, macros 22.1 mW) | sign-off |
| Scan | 8 chains shift through the final netlist | pass, 386 to 387 flops (core), 137 (hclk) | own check |
| Four-state | no unknown control output after reset | pass, 773 cycles, RTL and netlist | own check |
| Latency | constant, at most 9 cycles | 8 cycles in every bench run | bench |
| Throughput | one crossing per 3 cycles | 3.000 cycles per crossing | bench, test=workload |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 98.7%; 28 of 30, 20 of 20 | sign-off |
| Size | about 32,000 cells | 33,109 logic cells at synthesis (MATCH_SEGMENTS 11), 45,621 placed | sign-off |
| Utilization | 46% at floorplan | 46.0% at floorplan, 51.7% before fill (L core) | runs 003, 007 |
| Sign-off | SIGNOFF PASS at every corner and mode | SIGNOFF PASS | sign-off |

## RTL freeze

The RTL is frozen at commit `ccbb8c1`, its last change. The runs of this
full pass (placement, trees, routing and the whole sign-off runs of runs
006 and 007) called for no RTL change: every miss they found had its cause
in the flow and was closed there. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification, ports and registers, review findings |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | Python reference model, its tests and the vector generator |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors written by the model's generator |
| constraints/ | SDC of the functional and scan-shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | floorplan and own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records, pictures and report excerpts |

## Tools

The flow needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT` and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`. The sign-off is the
machine's `signoff` command, configured in `signoff/slc.toml`. Only its
SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/slc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with the
floorplan check, and `signoff run --early` on the placed database. `make
place` builds the placed database in build/flow/, and each stage is redone
only when the content of its inputs changes.

    make signoff

rebuilds every stage from synthesis to the GDS (build/flow/6_final.gds),
repairing the routed block in up to three rounds on the parasitics that
sign-off extracts (stages 5_3 to 5_5, runs/007-route-eco.rst), runs
`signoff run signoff/slc.toml` in both modes at every corner, and then the
own checks: scan shift through every chain of the final netlist, the
four-state run, and insertion delay and skew per domain at each corner on
the extracted final database. With `SIGNOFF_ARGS=--record` it renews
runs/signoff.csv, whose figures later runs are held to; a run whose figures
move needs it. On 8 threads the flow takes about 45 minutes and the
sign-off run about 25.

## Open items

Nothing is pending in signoff/pending. The run records say what was tried;
runs/007-route-eco.rst lists in full what stays open:

- The pin-move ECO with its tighter port budgets (sw_* 4.4 ns, cand_* 4.2
  ns) is not done; the small-wheel and output-register guides of stage 3_1
  use an API that the placer does not read and have never acted.
- core_clk skew is 0.581 ns at the slow corner against 0.6 ns, and setup
  +0.126 ns: little room for the ECO. The worst path is the table
  read-back across the west stack, with a hold delay cell from stage 5_1
  on the shared address net.
- One net (net11880) extracted in two pieces though the layout trace and
  LVS find it connected; stage 5_3 splits such a net with a buffer, which
  treats the symptom, not the extractor's cause.
- The flow's own view reads setup about 0.12 ns worse than sign-off on the
  same database; the cause was not traced.
- Two mutants survive (a table write that also loads an unused capture
  register, and the request synchronizer's first stage without reset); both
  are judged unobservable at the ports and are listed in tb/README.rst.
