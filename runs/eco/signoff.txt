Sign-off summary of run 019: signoff run signoff/slc_eco.toml --record through make signoff (8 threads) on a clean build of commit 0f9f019

signoff 1.6d: slc_eco (block, ihp-sg13g2); logs in /var/cache/slc-r22-build/signoff/slc_eco
N/A   lock         there is no ../shared/lock, so nothing was compared
PASS  rebuilt      1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 1 s
PASS  size         2 of 2 items passed, 7 s
PASS  structure    7 of 7 items passed, 30 s
PASS  antenna      1 of 1 items passed, 55 s
PASS  placement    3 of 3 items passed, 63 s
PASS  bench        15 of 15 items passed, 69 s
PASS  grid         7 of 7 items passed, 76 s
PASS  crossings    8 of 8 items passed, 77 s
PASS  equiv        6 of 6 items passed, 84 s
PASS  parasitics   3 of 3 items passed, 96 s
PASS  electrical   19 of 19 items passed, 98 s
PASS  corners      12 of 12 items passed, 99 s
PASS  slack        42 of 42 items passed, 99 s
PASS  constrained  19 of 19 items passed, 162 s
PASS  clocks       16 of 16 items passed, 162 s
PASS  exceptions   3 of 3 items passed, 163 s
PASS  sdc          23 of 23 items passed, 165 s
PASS  macros       11 of 11 items passed, 180 s
PASS  frozen       7 of 7 items passed, 184 s
PASS  coverage     3 of 3 items passed, 204 s
PASS  gatesim      22 of 22 items passed, 280 s
PASS  mutants      2 of 2 items passed, 362 s
PASS  rtl          6 of 6 items passed, 365 s
PASS  power        4 of 4 items passed, 369 s
PASS  routing      6 of 6 items passed, 370 s
PASS  ir           2 of 2 items passed, 475 s
PASS  lvs          11 of 11 items passed, 560 s
PASS  drc          3 of 3 items passed, 1343 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
N/A   record       19 figures were written to runs/signoff.csv, not compared
figures: bench_cycles_per_crossing=3 bench_stream_start_ns=1.0403e+06 bench_stream_end_ns=1.0479e+06 bench_latency_cycles=8 synth_cells=35862 die_area_um2=3.9353e+06 core_area_um2=3.9015e+06 cell_area_um2=6.0479e+05 wire_length_um=4.3075e+06 power_mw=64.622 period_ns=8.3167 setup_slack_ns=0.007193 hold_slack_ns=0.058595 timed_endpoints=13822 exceptions=16 excepted_endpoints=932 max_delays_ns=8 latency_spread_cycles=0 eco_disturbance=536
SIGNOFF PASS slc_eco: 30 passed; not applicable: lock, levels, faults, record
