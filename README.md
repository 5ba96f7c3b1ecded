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

The block is not signed off: the last sign-off run ends SIGNOFF OPEN
(runs/route/signoff.txt). It is routed, filled and streamed to GDS on its
L-shaped floorplan, and a whole `make signoff` run has judged it. LVS, IR
drop, power, hold, the bench, coverage, mutants, equivalence and the clock
trees' own targets pass, and routing and DRC are clean; setup at the slow
corner, antennas, SRAM input slews and the clock slew at the typical corner
are open (signoff/pending).

## Targets and results

Figures are from the whole `make signoff SIGNOFF_ARGS=--record` run of run 006
(runs/006-route.rst) on commit `e82e01a`, read from its report and
runs/signoff.csv; the own checks are from the same run, and the verdict from
`signoff run` on the same GDS once the pending list matched. Timing is sign-off's, at its three corners with its own
extraction.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Setup, func | 8.3167 ns core clock, 250 ps uncertainty, 5% OCV | -1.644 ns slow (82 endpoints, open), +1.706 ns typical, +2.825 ns fast | sign-off |
| Setup, shift | 40 ns | +3.459 ns slow | sign-off |
| Hold | every corner and mode | +0.038 ns (fast), +0.101 ns typical, +0.161 ns slow | sign-off |
| Insertion delay, core_clk | at most 2.7 ns, every sink, SRAMs included | 2.286 ns slow, 1.064 ns fast | own check, extracted |
| Skew, core_clk | at most 0.6 ns | 0.544 ns slow, 0.256 ns fast | own check, extracted |
| Insertion delay and skew, hclk | 2.7 ns, 0.6 ns | 0.569 ns, 0.036 ns slow | own check, extracted |
| Clock slew | 150 ps (sign-off's limit) | 354 ps on 38 sinks at typical (open) | sign-off |
| Routing, DRC, LVS | no overflow, no DRC, LVS clean | overflow 0 at global route; 0 router markers, 0 DRC, LVS clean | sign-off |
| Antennas | none | 55 nets over the ratio (open) | sign-off |
| Static IR drop | 3% per rail, fed at the TopMetal1 pins | 1.29% (15.5 mV) | sign-off |
| Power | workload stream | 61.7 mW (clock 11.6 mW, macros 22.1 mW) | sign-off |
| Scan | 8 chains shift through the final netlist | pass, 386 to 387 flops (core), 137 (hclk) | own check |
| Four-state | no unknown control output after reset | pass, 773 cycles, RTL and netlist | own check |
| Latency | constant, at most 9 cycles | 8 cycles in every bench run | bench |
| Throughput | one crossing per 3 cycles | 3.000 cycles per crossing | bench, test=workload |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 98.7%; 28 of 30, 20 of 20 | sign-off |
| Size | about 32,000 cells | 33,109 logic cells at synthesis (MATCH_SEGMENTS 11), 45,675 placed | sign-off |
| Utilization | 46% at floorplan | 46.0% at floorplan, 51.6% at global route (L core) | runs 003, 006 |
| Sign-off | SIGNOFF PASS at every corner and mode | not signed off; open items in signoff/pending | sign-off |

## RTL freeze

The RTL is frozen at commit `ccbb8c1`, its last change. The runs of this
full pass (placement, trees, routing and the whole sign-off run) called for
no RTL change: every miss found has its cause in the flow and is listed in
signoff/pending. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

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

rebuilds every stage from synthesis to the GDS (build/flow/6_final.gds), runs
`signoff run signoff/slc.toml` in both modes at every corner, and then the
own checks: scan shift through every chain of the final netlist, the
four-state run, and insertion delay and skew per domain at each corner on
the extracted final database. With `SIGNOFF_ARGS=--record` it renews
runs/signoff.csv, whose figures later runs are held to. On 8 threads the
flow takes about 40 minutes and the sign-off run about 20.

## Open items

Every known miss is listed in signoff/pending with its figure and cause; the
run record runs/006-route.rst says what was tried. In short:

- Setup at the slow corner (-1.644 ns): the routed-database repair of stage
  5_3 works on its own nominal extraction, which disagrees with sign-off's;
  the repair on sign-off's SPEF crashed in the setup repair.
- Clock slew at the typical corner: the early-sink trim drives leaves from
  `sg13g2_buf_2`.
- 55 antenna nets after detailed routing, slew on 28 SRAM data inputs and
  capacitance on 8 outputs, one net extracted in part.
- The small-wheel and output-register guides of stage 3_1 have never acted
  (wrong API); the ECO budgets have not been checked on the routed block.
- Two mutants survive (a table write that also loads an unused capture
  register, and the request synchronizer's first stage without reset); both
  are judged unobservable at the ports and are listed in tb/README.rst.
