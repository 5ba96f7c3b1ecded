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
lock         n/a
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
pass  recovery/func/slow_1p08V_125C: 3.5594 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/func/slow_1p08V_125C: 0.007193 ns (at least 0), u_align.segment_q[49]_reg/Q to u_match_a.pass_q[73]_reg/D
pass  output_setup/func/slow_1p08V_125C: 2.3911 ns (at least 0), u_rank.cand_frame[37]_reg/Q to cand_frame[37]
pass  removal/func/slow_1p08V_125C: 0.50557 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/slow_1p08V_125C: 0.22634 ns (at least 0), u_align.pt_thr_q[3]_reg/Q to u_csr.last_error_cause[0]_reg/SCD
pass  output_hold/func/slow_1p08V_125C: 0.43765 ns (at least 0), u_ahb.rdata_q[11]_reg/Q to ahb_rdata[11]
pass  pulse_width/func/slow_1p08V_125C: 3.7761 ns (at least 0), u_win_a0.u_sram/A_CLK
pass  recovery/func/typ_1p20V_25C: 5.3672 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/func/typ_1p20V_25C: 1.7431 ns (at least 0), sw_strobe to u_align.u_sw_gate.u_cell/GATE
pass  output_setup/func/typ_1p20V_25C: 2.9707 ns (at least 0), u_rank.cand_frame[37]_reg/Q to cand_frame[37]
pass  removal/func/typ_1p20V_25C: 0.27034 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/typ_1p20V_25C: 0.13532 ns (at least 0), u_rank.bcid_q[6]_reg/Q to u_rank.cand_bcid[6]_reg/D
pass  output_hold/func/typ_1p20V_25C: 0.25035 ns (at least 0), u_ahb.rdata_q[11]_reg/Q to ahb_rdata[11]
pass  pulse_width/func/typ_1p20V_25C: 3.9018 ns (at least 0), u_align.bw_frame_q[96]_reg/CLK
pass  recovery/func/fast_1p32V_m40C: 6.4054 ns (at least 0), u_rst_sync.sync_out_reg/Q to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/func/fast_1p32V_m40C: 2.3973 ns (at least 0), sw_strobe to u_align.u_sw_gate.u_cell/GATE
pass  output_setup/func/fast_1p32V_m40C: 3.2871 ns (at least 0), u_rank.cand_frame[37]_reg/Q to cand_frame[37]
pass  removal/func/fast_1p32V_m40C: 0.14598 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/func/fast_1p32V_m40C: 0.058595 ns (at least 0), scan_in[4] to u_rank.cand_frame[23]_reg/SCD
pass  output_hold/func/fast_1p32V_m40C: 0.1468 ns (at least 0), u_ahb.rdata_q[4]_reg/Q to ahb_rdata[4]
pass  pulse_width/func/fast_1p32V_m40C: 3.9606 ns (at least 0), u_align.bw_frame_q[96]_reg/CLK
pass  recovery/shift/slow_1p08V_125C: 3.1436 ns (at least 0), core_rst_n to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/shift/slow_1p08V_125C: 5.666 ns (at least 0), core_rst_n to ANTENNA_22/A
pass  output_setup/shift/slow_1p08V_125C: 28.022 ns (at least 0), u_csr.address_q[8]_reg/Q to scan_out[5]
pass  removal/shift/slow_1p08V_125C: 0.50557 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/slow_1p08V_125C: 0.22637 ns (at least 0), u_align.pt_thr_q[3]_reg/Q to u_csr.last_error_cause[0]_reg/SCD
pass  output_hold/shift/slow_1p08V_125C: 0.43775 ns (at least 0), u_ahb.rdata_q[11]_reg/Q to ahb_rdata[11]
pass  pulse_width/shift/slow_1p08V_125C: 19.618 ns (at least 0), u_win_a0.u_sram/A_CLK
pass  recovery/shift/typ_1p20V_25C: 5.1154 ns (at least 0), core_rst_n to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/shift/typ_1p20V_25C: 6.6992 ns (at least 0), core_rst_n to ANTENNA_22/A
pass  output_setup/shift/typ_1p20V_25C: 28.632 ns (at least 0), u_ahb.wdata_q[29]_reg/Q to scan_out[7]
pass  removal/shift/typ_1p20V_25C: 0.27034 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/typ_1p20V_25C: 0.13528 ns (at least 0), u_rank.bcid_q[6]_reg/Q to u_rank.cand_bcid[6]_reg/D
pass  output_hold/shift/typ_1p20V_25C: 0.2503 ns (at least 0), u_ahb.rdata_q[11]_reg/Q to ahb_rdata[11]
pass  pulse_width/shift/typ_1p20V_25C: 19.743 ns (at least 0), u_align.bw_frame_q[96]_reg/CLK
pass  recovery/shift/fast_1p32V_m40C: 6.2453 ns (at least 0), core_rst_n to u_csr.u_request_sync.stage_meta_reg/RESET_B
pass  setup/shift/fast_1p32V_m40C: 7.1911 ns (at least 0), core_rst_n to ANTENNA_22/A
pass  output_setup/shift/fast_1p32V_m40C: 28.922 ns (at least 0), u_ahb.wdata_q[29]_reg/Q to scan_out[7]
pass  removal/shift/fast_1p32V_m40C: 0.14598 ns (at least 0), hresetn to u_ahb.u_ready_sync.stage_meta_reg/RESET_B
pass  hold/shift/fast_1p32V_m40C: 0.058595 ns (at least 0), scan_in[4] to u_rank.cand_frame[23]_reg/SCD
pass  output_hold/shift/fast_1p32V_m40C: 0.1468 ns (at least 0), u_ahb.rdata_q[4]_reg/Q to ahb_rdata[4]
pass  pulse_width/shift/fast_1p32V_m40C: 19.802 ns (at least 0), u_align.bw_frame_q[96]_reg/CLK
figure hold_slack_func_fast_1p32V_m40C_ns = 0.058595
figure hold_slack_func_slow_1p08V_125C_ns = 0.226335
figure hold_slack_func_typ_1p20V_25C_ns = 0.135317
figure hold_slack_ns = 0.058595
figure hold_slack_shift_fast_1p32V_m40C_ns = 0.058595
figure hold_slack_shift_slow_1p08V_125C_ns = 0.226366
figure hold_slack_shift_typ_1p20V_25C_ns = 0.135278
figure period_core_clk_ns = 8.3167
figure period_hclk_ns = 20.0
figure period_ns = 8.3167
figure setup_slack_func_fast_1p32V_m40C_ns = 2.397285
figure setup_slack_func_slow_1p08V_125C_ns = 0.007193
figure setup_slack_func_typ_1p20V_25C_ns = 1.743075
figure setup_slack_ns = 0.007193
figure setup_slack_shift_fast_1p32V_m40C_ns = 6.245321
figure setup_slack_shift_slow_1p08V_125C_ns = 3.143552
figure setup_slack_shift_typ_1p20V_25C_ns = 5.115397

== ir: pass
pass  drop/VDD: 1.6302 % (at most 3), 19.6 mV at wire14588 (70.54, 1157.17)
pass  drop/VSS: 1.3687 % (at most 3), 16.4 mV at wire15174 (59.884, 653.563)
figure ir_drop_mv = 19.562999999999995
figure ir_drop_pct = 1.6302499999999998
note: static, with ideal supplies: VDD over its 55 pin shapes on TopMetal1; VSS over its 53 pin shapes on TopMetal1

== frozen: pass
pass  ports: 0 changes
pass  logic: 0 changes
pass  clock_tree: 0 changes
pass  pins: 0 changes
pass  pin_order: 0 changes
pass  outline: 0 changes
pass  listed: 0 frozen.except names that match no change
figure cells_added = 26
figure cells_moved = 492
figure cells_removed = 0
figure cells_resized = 18
figure nets_rerouted = 1304
note: pins: frozen.except allows 349 changes
note: pin_order: frozen.except allows 112 changes

== goals: pass
pass  bench_cycles_per_crossing/min: 3 (at least 3)
pass  bench_cycles_per_crossing/max: 3 (at most 3)
pass  bench_max_latency_cycles: 8 (at most 9)
pass  latency_spread_cycles: 0 (at most 0)
pass  die_area_um2: 3.9353e+06 (at most 3.94e+06)
pass  eco_disturbance: 536 (at most 2000)
figure eco_disturbance = 536
figure latency_spread_cycles = 0.0
