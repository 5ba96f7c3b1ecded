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

The block is not signed off at present. `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit `1110126` rebuilt every stage from synthesis
to the GDS and ended SIGNOFF FAIL on one check: five data inputs of the
SRAM `u_win_b1` are over their slew limit at the slow corner (0.598 to
0.640 ns against 0.595 ns). Every other check passed, timing at every
corner in both modes among them, and so did the own checks
(runs/012-rebuild.rst, runs/route/signoff.txt). The miss stands in
signoff/pending. Run 007 (commit `e285f14`) had ended SIGNOFF PASS on the
earlier flow. The routed database of commit `1110126` is the starting
point of the pin-move ECO, which is not yet done.

## Targets and results

Figures are from the whole `make signoff SIGNOFF_ARGS=--record` run of run
012 on a clean checkout of commit `1110126`, read from its report and
runs/signoff.csv; the own checks are from the same run. Timing is
sign-off's, at its three corners with its own extraction.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Setup, func | 8.3167 ns core clock, 250 ps uncertainty, 5% OCV | +0.052 ns slow, +2.165 ns typical, +3.147 ns fast | sign-off |
| Setup, shift | 40 ns | +3.676 ns slow | sign-off |
| Hold | every corner and mode | +0.052 ns fast, +0.106 ns typical, +0.197 ns slow (both modes) | sign-off |
| Insertion delay, core_clk | at most 2.7 ns, every sink, SRAMs included | 2.391 ns slow, 1.089 ns fast | own check, extracted |
| Skew, core_clk | at most 0.6 ns | 0.445 ns slow, 0.244 ns fast | own check, extracted |
| Insertion delay and skew, hclk | 2.7 ns, 0.6 ns | 0.567 ns, 0.022 ns slow; 0.238 ns, 0.011 ns fast | own check, extracted |
| Slew, capacitance, fanout | Liberty limits | FAIL: five `u_win_b1` A_DIN pins over slew at the slow corner | sign-off |
| Routing, DRC, LVS | no overflow, no DRC, LVS clean | overflow 0 at global route; 0 router markers, 0 DRC, LVS clean | sign-off |
| Antennas | none | none | sign-off |
| Static IR drop | 3% per rail, fed at the TopMetal1 pins | passed | sign-off |
| Power | workload stream | 64.1 mW | sign-off |
| Die area | at most 3,940,000 um2 | 3,935,270 um2 | sign-off |
| Scan | 8 chains shift through the final netlist | pass, 386 to 387 flops (core), 137 (hclk) | own check |
| Four-state | no unknown control output after reset | pass, 773 cycles, RTL and netlist | own check |
| Latency | constant, at most 9 cycles | 8 cycles in every bench run | bench |
| Throughput | one crossing per 3 cycles | 3.000 cycles per crossing | bench, test=workload |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | passed | sign-off |
| Size | about 32,000 cells | 35,862 cells at synthesis by sign-off's count (MATCH_SEGMENTS 11) | sign-off |
| Utilization | 46% at floorplan | 46.0% at floorplan | run 003 |
| Sign-off | SIGNOFF PASS at every corner and mode | SIGNOFF FAIL (electrical only) | sign-off |

The flow's own timing view now reads the worst setup and hold within 1 ps
of sign-off on the same database (run 008).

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
the extracted final database. `make publish-route` copies the pictures
(the placement of the port registers among them) and the ECO reach
estimate of `make eco-reach` to runs/route. With `SIGNOFF_ARGS=--record` it renews
runs/signoff.csv, whose figures later runs are held to; a run whose figures
move needs it. On 8 threads the flow takes about an hour and the
sign-off run about 25 minutes.

## Open items

signoff/pending holds one row, the SRAM input slews of run 012. The run
records say what was tried:

- Five A_DIN pins of `u_win_b1` are over their slew limit at the slow
  corner. The routed repair counted them before each round and did not
  mend them; the cause was not traced (runs/012-rebuild.rst).
- The pin-move ECO is not done. Its estimated reach on run 012 leaves
  `sw_strobe` +0.025 ns after the move if its pin sits mid-edge, so the
  ECO must place it near the notch corner or buffer it
  (runs/010-register-guides.rst, runs/route/eco_reach.txt).
- Setup margin is +0.052 ns at the slow corner, less than run 007's
  +0.126 ns. A development build of the same commit ended at +0.004 ns,
  since the detailed router does not repeat exactly.
- The late-sink move of the clock trim ignores the macros between a sink
  and its new buffer; the latest core_clk sink comes from it
  (runs/011-clock-skew.rst).
- The extraction, which sign-off also runs, can cut a net in two where a
  router wire chains two paths through a crowded via stack (run 009).
  Stage 5_3 buffers such a net, found by query; no net needed it in run
  012. This is a fault of the extraction in the `signoff` command as
  well, mitigated in the layout, not fixed.
- Two mutants survive (a table write that also loads an unused capture
  register, and the request synchronizer's first stage without reset); both
  are judged unobservable at the ports and are listed in tb/README.rst.
