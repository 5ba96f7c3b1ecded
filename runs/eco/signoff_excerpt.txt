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
pass  recovery/func/slow_1p08V_125C: 4.1012 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_window_a.read_a_q[0]_reg/RESET_B
pass  setup/func/slow_1p08V_125C: 0.048631 ns (at least 0), u_align.segment_q[49]_reg/Q to u_match_a.pass_q[72]_reg/D
pass  output_setup/func/slow_1p08V_125C: 2.6113 ns (at least 0), u_rank.cand_frame[23]_reg/Q to cand_frame[23]
pass  removal/func/slow_1p08V_125C: 0.50052 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/slow_1p08V_125C: 0.19455 ns (at least 0), u_align.pt_thr_q[4]_reg/Q to u_ptlut.code_q[10]_reg/SCD
pass  output_hold/func/slow_1p08V_125C: 0.39798 ns (at least 0), u_ahb.rdata_q[3]_reg/Q to ahb_rdata[3]
pass  pulse_width/func/slow_1p08V_125C: 3.7293 ns (at least 0), u_align.bw_bcid_q[0]_reg/CLK
pass  recovery/func/typ_1p20V_25C: 5.7382 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_csr.counter[113]_reg/RESET_B
pass  setup/func/typ_1p20V_25C: 1.5778 ns (at least 0), sw_strobe to u_align.u_sw_gate.u_cell/GATE
pass  output_setup/func/typ_1p20V_25C: 3.0938 ns (at least 0), u_rank.cand_frame[23]_reg/Q to cand_frame[23]
pass  removal/func/typ_1p20V_25C: 0.26593 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/typ_1p20V_25C: 0.12652 ns (at least 0), u_align.pt_thr_q[4]_reg/Q to u_ptlut.code_q[10]_reg/SCD
pass  output_hold/func/typ_1p20V_25C: 0.22776 ns (at least 0), u_ahb.rdata_q[3]_reg/Q to ahb_rdata[3]
pass  pulse_width/func/typ_1p20V_25C: 3.8756 ns (at least 0), u_align.bw_bcid_q[0]_reg/CLK
pass  recovery/func/fast_1p32V_m40C: 6.5933 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_csr.counter[113]_reg/RESET_B
pass  setup/func/fast_1p32V_m40C: 2.2996 ns (at least 0), sw_strobe to u_align.u_sw_gate.u_cell/GATE
pass  output_setup/func/fast_1p32V_m40C: 3.3552 ns (at least 0), u_rank.cand_frame[23]_reg/Q to cand_frame[23]
pass  removal/func/fast_1p32V_m40C: 0.14154 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/fast_1p32V_m40C: 0.065107 ns (at least 0), bw_frame[3] to u_align.bw_frame_q[3]_reg/D
pass  output_hold/func/fast_1p32V_m40C: 0.13294 ns (at least 0), u_ahb.rdata_q[3]_reg/Q to ahb_rdata[3]
pass  pulse_width/func/fast_1p32V_m40C: 3.9561 ns (at least 0), u_align.bw_bcid_q[0]_reg/CLK
pass  recovery/shift/slow_1p08V_125C: 3.7309 ns (at least 0), core_rst_n to u_window_a.read_b_q_reg/RESET_B
pass  setup/shift/slow_1p08V_125C: 5.3704 ns (at least 0), u_csr.reply_error_reg/Q to u_ahb.rdata_q[25]_reg/D
pass  output_setup/shift/slow_1p08V_125C: 27.728 ns (at least 0), u_rank.roi_q[26]_reg/Q to scan_out[0]
pass  removal/shift/slow_1p08V_125C: 0.50052 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/slow_1p08V_125C: 0.19454 ns (at least 0), u_align.pt_thr_q[4]_reg/Q to u_ptlut.code_q[10]_reg/SCD
pass  output_hold/shift/slow_1p08V_125C: 0.39801 ns (at least 0), u_ahb.rdata_q[3]_reg/Q to ahb_rdata[3]
pass  pulse_width/shift/slow_1p08V_125C: 19.571 ns (at least 0), u_align.bw_bcid_q[0]_reg/CLK
pass  recovery/shift/typ_1p20V_25C: 5.5121 ns (at least 0), core_rst_n to u_window_a.read_b_q_reg/RESET_B
pass  setup/shift/typ_1p20V_25C: 6.4112 ns (at least 0), u_csr.reply_error_reg/Q to u_ahb.rdata_q[31]_reg/D
pass  output_setup/shift/typ_1p20V_25C: 28.49 ns (at least 0), u_ahb.wdata_q[28]_reg/Q to scan_out[7]
pass  removal/shift/typ_1p20V_25C: 0.26593 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/typ_1p20V_25C: 0.12653 ns (at least 0), u_align.pt_thr_q[4]_reg/Q to u_ptlut.code_q[10]_reg/SCD
pass  output_hold/shift/typ_1p20V_25C: 0.22772 ns (at least 0), u_ahb.rdata_q[3]_reg/Q to ahb_rdata[3]
pass  pulse_width/shift/typ_1p20V_25C: 19.717 ns (at least 0), u_align.bw_bcid_q[0]_reg/CLK
pass  recovery/shift/fast_1p32V_m40C: 6.5063 ns (at least 0), core_rst_n to u_csr.counter[92]_reg/RESET_B
pass  setup/shift/fast_1p32V_m40C: 6.9687 ns (at least 0), u_csr.reply_error_reg/Q to u_ahb.rdata_q[31]_reg/D
pass  output_setup/shift/fast_1p32V_m40C: 28.843 ns (at least 0), u_ahb.wdata_q[28]_reg/Q to scan_out[7]
pass  removal/shift/fast_1p32V_m40C: 0.14154 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/fast_1p32V_m40C: 0.065107 ns (at least 0), bw_frame[3] to u_align.bw_frame_q[3]_reg/D
pass  output_hold/shift/fast_1p32V_m40C: 0.13296 ns (at least 0), u_ahb.rdata_q[3]_reg/Q to ahb_rdata[3]
pass  pulse_width/shift/fast_1p32V_m40C: 19.798 ns (at least 0), u_align.bw_bcid_q[0]_reg/CLK
figure hold_slack_func_fast_1p32V_m40C_ns = 0.065107
figure hold_slack_func_slow_1p08V_125C_ns = 0.194553
figure hold_slack_func_typ_1p20V_25C_ns = 0.126525
figure hold_slack_ns = 0.065107
figure hold_slack_shift_fast_1p32V_m40C_ns = 0.065107
figure hold_slack_shift_slow_1p08V_125C_ns = 0.194542
figure hold_slack_shift_typ_1p20V_25C_ns = 0.12653
figure period_core_clk_ns = 8.3167
figure period_hclk_ns = 20.0
figure period_ns = 8.3167
figure setup_slack_func_fast_1p32V_m40C_ns = 2.29961
figure setup_slack_func_slow_1p08V_125C_ns = 0.048631
figure setup_slack_func_typ_1p20V_25C_ns = 1.57781
figure setup_slack_ns = 0.048631
figure setup_slack_shift_fast_1p32V_m40C_ns = 6.506292
figure setup_slack_shift_slow_1p08V_125C_ns = 3.730927
figure setup_slack_shift_typ_1p20V_25C_ns = 5.512116

== ir: pass
pass  drop/VDD: 1.1572 % (at most 3), 13.9 mV at wire15844 (48.94, 1157.17)
pass  drop/VSS: 1.1978 % (at most 3), 14.4 mV at wire15833 (86.764, 653.563)
figure ir_drop_mv = 14.373999999999999
figure ir_drop_pct = 1.1978333333333333
note: static, with ideal supplies: VDD over its 55 pin shapes on TopMetal1; VSS over its 53 pin shapes on TopMetal1

== frozen: pass
pass  ports: 0 changes
pass  logic: 0 changes
pass  clock_tree: 0 changes
pass  pins: 0 changes
pass  pin_order: 0 changes
pass  outline: 0 changes
pass  listed: 0 frozen.except names that match no change
figure cells_added = 30
figure cells_moved = 506
figure cells_removed = 0
figure cells_resized = 9
figure nets_rerouted = 1298
note: pins: frozen.except allows 349 changes
note: pin_order: frozen.except allows 112 changes

== goals: pass
pass  bench_cycles_per_crossing/min: 3 (at least 3)
pass  bench_cycles_per_crossing/max: 3 (at most 3)
pass  bench_max_latency_cycles: 8 (at most 9)
pass  latency_spread_cycles: 0 (at most 0)
pass  die_area_um2: 3.9353e+06 (at most 3.94e+06)
pass  power_mw: 53.229 (at most 57)
pass  eco_disturbance: 545 (at most 2000)
figure eco_disturbance = 545
figure latency_spread_cycles = 0.0
