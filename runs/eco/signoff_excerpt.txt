Sign-off excerpt of slc_eco, written by scripts/signoff_excerpt.py from build/signoff/slc_eco/report.json

verdict: PASS

check        status
antenna      pass
bench        pass
clocks       pass
constrained  pass
corners      pass
coverage     pass
crossings    pass
design       pass
drc          pass
electrical   pass
equiv        pass
exceptions   pass
faults       n/a
frozen       pass
gatesim      pass
goals        pass
grid         pass
ir           pass
levels       n/a
lock         pass
lvs          pass
macros       pass
mutants      pass
parasitics   pass
placement    pass
power        pass
rebuilt      pass
record       n/a
routing      pass
rtl          pass
sdc          pass
size         pass
slack        pass
structure    pass

== slack: pass
pass  recovery/func/slow_1p08V_125C: 3.5532 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/func/slow_1p08V_125C: 0.028776 ns (at least 0), u_align.segment_q[113]_reg/Q to u_match_a.pass_q[83]_reg/D
pass  output_setup/func/slow_1p08V_125C: 2.3857 ns (at least 0), u_rank.cand_frame[37]_reg/Q to cand_frame[37]
pass  removal/func/slow_1p08V_125C: 0.51375 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/slow_1p08V_125C: 0.21447 ns (at least 0), u_align.pt_thr_q[3]_reg/Q to u_csr.last_error_cause[0]_reg/SCD
pass  output_hold/func/slow_1p08V_125C: 0.43689 ns (at least 0), u_ahb.rdata_q[11]_reg/Q to ahb_rdata[11]
pass  pulse_width/func/slow_1p08V_125C: 3.7771 ns (at least 0), u_win_a0.u_sram/A_CLK
pass  recovery/func/typ_1p20V_25C: 5.3634 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/func/typ_1p20V_25C: 1.5821 ns (at least 0), sw_strobe to u_align.u_sw_gate.u_cell/GATE
pass  output_setup/func/typ_1p20V_25C: 2.9681 ns (at least 0), u_rank.cand_frame[37]_reg/Q to cand_frame[37]
pass  removal/func/typ_1p20V_25C: 0.27349 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/typ_1p20V_25C: 0.12799 ns (at least 0), u_align.pt_thr_q[3]_reg/Q to u_csr.last_error_cause[0]_reg/SCD
pass  output_hold/func/typ_1p20V_25C: 0.24996 ns (at least 0), u_ahb.rdata_q[11]_reg/Q to ahb_rdata[11]
pass  pulse_width/func/typ_1p20V_25C: 3.8996 ns (at least 0), u_ptlut.read_b_q[1]_reg/CLK
pass  recovery/func/fast_1p32V_m40C: 6.4028 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/func/fast_1p32V_m40C: 2.3082 ns (at least 0), sw_strobe to u_align.u_sw_gate.u_cell/GATE
pass  output_setup/func/fast_1p32V_m40C: 3.2858 ns (at least 0), u_rank.cand_frame[37]_reg/Q to cand_frame[37]
pass  removal/func/fast_1p32V_m40C: 0.14696 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/fast_1p32V_m40C: 0.054301 ns (at least 0), u_align.pt_thr_q[3]_reg/Q to u_csr.last_error_cause[0]_reg/SCD
pass  output_hold/func/fast_1p32V_m40C: 0.14589 ns (at least 0), u_ahb.rdata_q[4]_reg/Q to ahb_rdata[4]
pass  pulse_width/func/fast_1p32V_m40C: 3.9604 ns (at least 0), u_align.bw_frame_q[96]_reg/CLK
pass  recovery/shift/slow_1p08V_125C: 3.1377 ns (at least 0), core_rst_n to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/shift/slow_1p08V_125C: 4.8297 ns (at least 0), core_rst_n to ANTENNA_365/A
pass  output_setup/shift/slow_1p08V_125C: 28.001 ns (at least 0), u_csr.counter[14]_reg/Q to scan_out[6]
pass  removal/shift/slow_1p08V_125C: 0.51375 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/slow_1p08V_125C: 0.21451 ns (at least 0), u_align.pt_thr_q[3]_reg/Q to u_csr.last_error_cause[0]_reg/SCD
pass  output_hold/shift/slow_1p08V_125C: 0.437 ns (at least 0), u_ahb.rdata_q[11]_reg/Q to ahb_rdata[11]
pass  pulse_width/shift/slow_1p08V_125C: 19.619 ns (at least 0), u_win_a0.u_sram/A_CLK
pass  recovery/shift/typ_1p20V_25C: 5.1119 ns (at least 0), core_rst_n to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/shift/typ_1p20V_25C: 6.2489 ns (at least 0), core_rst_n to ANTENNA_365/A
pass  output_setup/shift/typ_1p20V_25C: 28.623 ns (at least 0), u_ahb.wdata_q[29]_reg/Q to scan_out[7]
pass  removal/shift/typ_1p20V_25C: 0.27349 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/typ_1p20V_25C: 0.12794 ns (at least 0), u_align.pt_thr_q[3]_reg/Q to u_csr.last_error_cause[0]_reg/SCD
pass  output_hold/shift/typ_1p20V_25C: 0.24991 ns (at least 0), u_ahb.rdata_q[11]_reg/Q to ahb_rdata[11]
pass  pulse_width/shift/typ_1p20V_25C: 19.741 ns (at least 0), u_ptlut.read_b_q[1]_reg/CLK
pass  recovery/shift/fast_1p32V_m40C: 6.2432 ns (at least 0), core_rst_n to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/shift/fast_1p32V_m40C: 6.9383 ns (at least 0), core_rst_n to ANTENNA_365/A
pass  output_setup/shift/fast_1p32V_m40C: 28.917 ns (at least 0), u_ahb.wdata_q[29]_reg/Q to scan_out[7]
pass  removal/shift/fast_1p32V_m40C: 0.14696 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/fast_1p32V_m40C: 0.05431 ns (at least 0), u_align.pt_thr_q[3]_reg/Q to u_csr.last_error_cause[0]_reg/SCD
pass  output_hold/shift/fast_1p32V_m40C: 0.14589 ns (at least 0), u_ahb.rdata_q[4]_reg/Q to ahb_rdata[4]
pass  pulse_width/shift/fast_1p32V_m40C: 19.802 ns (at least 0), u_align.bw_frame_q[96]_reg/CLK
figure hold_slack_func_fast_1p32V_m40C_ns = 0.054301
figure hold_slack_func_slow_1p08V_125C_ns = 0.214475
figure hold_slack_func_typ_1p20V_25C_ns = 0.127995
figure hold_slack_ns = 0.054301
figure hold_slack_shift_fast_1p32V_m40C_ns = 0.05431
figure hold_slack_shift_slow_1p08V_125C_ns = 0.214505
figure hold_slack_shift_typ_1p20V_25C_ns = 0.127936
figure period_core_clk_ns = 8.3167
figure period_hclk_ns = 20.0
figure period_ns = 8.3167
figure setup_slack_func_fast_1p32V_m40C_ns = 2.308222
figure setup_slack_func_slow_1p08V_125C_ns = 0.028776
figure setup_slack_func_typ_1p20V_25C_ns = 1.58211
figure setup_slack_ns = 0.028776
figure setup_slack_shift_fast_1p32V_m40C_ns = 6.24319
figure setup_slack_shift_slow_1p08V_125C_ns = 3.137735
figure setup_slack_shift_typ_1p20V_25C_ns = 5.111917

== ir: pass
pass  drop/VDD: 1.6308 % (at most 3), 19.6 mV at wire14588 (70.54, 1157.17)
pass  drop/VSS: 1.3764 % (at most 3), 16.5 mV at wire15174 (59.884, 653.563)
figure ir_drop_mv = 19.569999999999865
figure ir_drop_pct = 1.6308333333333223
note: static, with ideal supplies: VDD over its 55 pin shapes on TopMetal1; VSS over its 53 pin shapes on TopMetal1

== frozen: pass
pass  ports: 0 changes
pass  logic: 0 changes
pass  clock_tree: 0 changes
pass  pins: 0 changes
pass  pin_order: 0 changes
pass  outline: 0 changes
pass  listed: 0 frozen.except names that match no change
figure cells_added = 32
figure cells_moved = 495
figure cells_removed = 0
figure cells_resized = 26
figure nets_rerouted = 1336
note: pins: frozen.except allows 349 changes
note: pin_order: frozen.except allows 112 changes

== goals: pass
pass  bench_cycles_per_crossing/min: 3 (at least 3)
pass  bench_cycles_per_crossing/max: 3 (at most 3)
pass  bench_max_latency_cycles: 8 (at most 9)
pass  latency_spread_cycles: 0 (at most 0)
pass  die_area_um2: 3.9353e+06 (at most 3.94e+06)
pass  eco_disturbance: 553 (at most 2000)
figure eco_disturbance = 553
figure latency_spread_cycles = 0.0
