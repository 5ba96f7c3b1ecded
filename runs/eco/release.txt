signoff 1.6d: slc_eco (block, ihp-sg13g2)
PASS  rebuilt      1 of 1 items passed, 0 s
PASS  lock         2 of 2 items passed, 0 s
PASS  design       14 of 14 items passed, 2 s
PASS  size         2 of 2 items passed, 14 s
PASS  structure    7 of 7 items passed, 42 s
        note: unread inputs that are listed: 1
PASS  crossings    8 of 8 items passed, 137 s
        note: mode shift only shifts scan chains, and was not searched
        note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
        note: listed with a reason, and not verified: other/core_rst_n
        note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
PASS  placement    3 of 3 items passed, 152 s
PASS  antenna      1 of 1 items passed, 174 s
PASS  equiv        6 of 6 items passed, 217 s
        note: compared only with scan_en = 0, test_mode = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
PASS  grid         7 of 7 items passed, 247 s
PASS  frozen       7 of 7 items passed, 312 s
        note: pins: frozen.except allows 349 changes
        note: pin_order: frozen.except allows 112 changes
PASS  bench        15 of 15 items passed, 430 s
PASS  parasitics   3 of 3 items passed, 434 s
PASS  electrical   19 of 19 items passed, 435 s
        note: antenna diodes count as capacitance, and not as fanout
PASS  slack        42 of 42 items passed, 437 s
PASS  corners      12 of 12 items passed, 437 s
        note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
PASS  routing      6 of 6 items passed, 559 s
        note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
PASS  coverage     3 of 3 items passed, 678 s
PASS  macros       11 of 11 items passed, 685 s
PASS  constrained  19 of 19 items passed, 707 s
        note: timed by set_max_delay alone, with no port budget: core_rst_n
PASS  clocks       16 of 16 items passed, 707 s
PASS  exceptions   3 of 3 items passed, 708 s
PASS  sdc          23 of 23 items passed, 708 s
PASS  lvs          11 of 11 items passed, 827 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
PASS  rtl          6 of 6 items passed, 954 s
        note: compared only with scan_en = 0, test_mode = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
PASS  power        4 of 4 items passed, 989 s
        note: activity comes from a run without cell delays, so glitch power is left out
        note: activity is counted from 1.04032e+06 to 1.04794e+06 ns of the run's 1.04798e+06
PASS  gatesim      22 of 22 items passed, 1006 s
PASS  drc          3 of 3 items passed, 1046 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
PASS  mutants      2 of 2 items passed, 1146 s
        note: survivor 13 (all): rtl/slc_sync.sv:17: u_csr.u_request_sync.stage_meta is never reset
        note: survivor 25 (all): rtl/slc_window.sv:97: 'crossing_a | crossing_b | read_b_q' stuck at 0, in the logic of u_csr.table_free
        note: control: set aside by rule, without proof, and redrawn: 104, 111. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 110 (control): rtl/slc_csr.sv:258: bit 27 of 'counter[number] + 32'd1' stuck at 0 in 'counter[number] <= '0;', in the logic of u_csr.counter (Yosys's $mux, pin A, bit 27 of 32)
PASS  ir           2 of 2 items passed, 1170 s
        note: static, with ideal supplies: VDD over its 55 pin shapes on TopMetal1; VSS over its 53 pin shapes on TopMetal1
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        7 of 7 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       21 of 21 items passed, 0 s
figures: bench_cycles_per_crossing=3 bench_stream_start_ns=1.0403e+06 bench_stream_end_ns=1.0479e+06 bench_latency_cycles=8 synth_cells=35799 die_area_um2=3.9353e+06 core_area_um2=3.9015e+06 cell_area_um2=5.8915e+05 wire_length_um=4.2647e+06 power_mw=53.229 period_ns=8.3167 setup_slack_ns=0.048631 hold_slack_ns=0.065107 timed_endpoints=13831 exceptions=16 excepted_endpoints=930 max_delays_ns=8 latency_spread_cycles=0 eco_disturbance=545
SIGNOFF PASS slc_eco: 32 passed; not applicable: levels, faults
