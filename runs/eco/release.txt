Release run of slc_eco: signoff run signoff/slc_eco.toml --release --out build/signoff/slc_eco_release -j 8, from this repository on run 019's build (commit 0f9f019)

signoff 1.6d: slc_eco (block, ihp-sg13g2); logs in /var/cache/slc-r22-build/signoff/slc_eco_release
PASS  lock         1 of 1 items passed, 0 s
PASS  rebuilt      1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 1 s
PASS  size         2 of 2 items passed, 10 s
PASS  structure    7 of 7 items passed, 39 s
PASS  placement    3 of 3 items passed, 46 s
PASS  grid         7 of 7 items passed, 68 s
PASS  antenna      1 of 1 items passed, 73 s
PASS  bench        15 of 15 items passed, 82 s
PASS  equiv        6 of 6 items passed, 110 s
PASS  crossings    8 of 8 items passed, 115 s
PASS  parasitics   3 of 3 items passed, 130 s
PASS  macros       11 of 11 items passed, 131 s
PASS  electrical   19 of 19 items passed, 131 s
PASS  corners      12 of 12 items passed, 134 s
PASS  slack        42 of 42 items passed, 134 s
PASS  coverage     3 of 3 items passed, 201 s
PASS  constrained  19 of 19 items passed, 226 s
PASS  clocks       16 of 16 items passed, 227 s
PASS  exceptions   3 of 3 items passed, 228 s
PASS  frozen       7 of 7 items passed, 229 s
PASS  sdc          23 of 23 items passed, 230 s
PASS  gatesim      22 of 22 items passed, 325 s
PASS  mutants      2 of 2 items passed, 402 s
PASS  power        4 of 4 items passed, 407 s
PASS  rtl          6 of 6 items passed, 433 s
PASS  routing      6 of 6 items passed, 444 s
PASS  ir           2 of 2 items passed, 537 s
PASS  drc          3 of 3 items passed, 632 s
PASS  lvs          11 of 11 items passed, 639 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       21 of 21 items passed, 0 s
figures: bench_cycles_per_crossing=3 bench_stream_start_ns=1.0403e+06 bench_stream_end_ns=1.0479e+06 bench_latency_cycles=8 synth_cells=35862 die_area_um2=3.9353e+06 core_area_um2=3.9015e+06 cell_area_um2=6.0479e+05 wire_length_um=4.3075e+06 power_mw=64.622 period_ns=8.3167 setup_slack_ns=0.007193 hold_slack_ns=0.058595 timed_endpoints=13822 exceptions=16 excepted_endpoints=932 max_delays_ns=8 latency_spread_cycles=0 eco_disturbance=536
SIGNOFF PASS slc_eco: 32 passed; not applicable: levels, faults
