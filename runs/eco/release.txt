signoff 1.6d: slc_eco (block, ihp-sg13g2)
PASS  rebuilt      1 of 1 items passed, 0 s
PASS  lock         1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 2 s
PASS  size         2 of 2 items passed, 18 s
PASS  structure    7 of 7 items passed, 34 s
        note: unread inputs that are listed: 1
PASS  antenna      1 of 1 items passed, 78 s
PASS  placement    3 of 3 items passed, 87 s
PASS  equiv        6 of 6 items passed, 96 s
        note: compared only with scan_en = 0, test_mode = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
PASS  grid         7 of 7 items passed, 104 s
PASS  crossings    8 of 8 items passed, 187 s
        note: mode shift only shifts scan chains, and was not searched
        note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
        note: listed with a reason, and not verified: other/core_rst_n
        note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
PASS  parasitics   3 of 3 items passed, 269 s
PASS  electrical   19 of 19 items passed, 270 s
        note: antenna diodes count as capacitance, and not as fanout
PASS  slack        42 of 42 items passed, 271 s
PASS  corners      12 of 12 items passed, 272 s
        note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
PASS  frozen       7 of 7 items passed, 280 s
        note: pins: frozen.except allows 349 changes
        note: pin_order: frozen.except allows 112 changes
PASS  bench        15 of 15 items passed, 487 s
PASS  routing      6 of 6 items passed, 490 s
        note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
PASS  clocks       16 of 16 items passed, 575 s
PASS  constrained  19 of 19 items passed, 575 s
        note: timed by set_max_delay alone, with no port budget: core_rst_n
PASS  exceptions   3 of 3 items passed, 576 s
PASS  sdc          23 of 23 items passed, 576 s
PASS  coverage     3 of 3 items passed, 597 s
PASS  macros       11 of 11 items passed, 743 s
PASS  power        4 of 4 items passed, 772 s
        note: activity comes from a run without cell delays, so glitch power is left out
        note: activity is counted from 1.04032e+06 to 1.04794e+06 ns of the run's 1.04798e+06
PASS  rtl          6 of 6 items passed, 776 s
        note: compared only with scan_en = 0, test_mode = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
PASS  drc          3 of 3 items passed, 824 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
PASS  gatesim      22 of 22 items passed, 851 s
PASS  lvs          11 of 11 items passed, 925 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
PASS  ir           2 of 2 items passed, 933 s
        note: static, with ideal supplies: VDD over its 55 pin shapes on TopMetal1; VSS over its 53 pin shapes on TopMetal1
PASS  mutants      2 of 2 items passed, 951 s
        note: survivor 9 (all): rtl/slc_ptlut.sv:74: '~table_write' stuck at 1, in the logic of u_ptlut.read_a_q
        note: survivor 13 (all): rtl/slc_sync.sv:17: u_csr.u_request_sync.stage_meta is never reset
        note: control: set aside by rule, without proof, and redrawn: 106, 111. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       21 of 21 items passed, 0 s
figures: bench_cycles_per_crossing=3 bench_stream_start_ns=1.0403e+06 bench_stream_end_ns=1.0479e+06 bench_latency_cycles=8 synth_cells=35862 die_area_um2=3.9353e+06 core_area_um2=3.9015e+06 cell_area_um2=6.0467e+05 wire_length_um=4.299e+06 power_mw=64.578 period_ns=8.3167 setup_slack_ns=0.028776 hold_slack_ns=0.054301 timed_endpoints=13823 exceptions=16 excepted_endpoints=934 max_delays_ns=8 latency_spread_cycles=0 eco_disturbance=553
SIGNOFF PASS slc_eco: 32 passed; not applicable: levels, faults
