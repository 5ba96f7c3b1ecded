Clock tree, slow corner (sg13g2_stdcell_slow_1p08V_125C), 6_final.odb, parasitics extracted (6_final.spef, capacitance x1.12)
Limits: insertion delay 2.70 ns, skew 0.60 ns

domain      sinks macros   min (ns)   max (ns)     skew    macros (ns)  result
core_clk     2714      8      1.915      2.424    0.509    2.077-2.207  pass
hclk          137      0      0.579      0.592    0.013              -  pass

core_clk   earliest u_align.bw_frame_q[14]_reg/CLK
core_clk   latest   u_align.segment_q[34]_reg/CLK
hclk       earliest u_ahb.hold_wdata[11]_reg/CLK
hclk       latest   u_ahb.rdata_q[6]_reg/CLK
clock_tree_report slow: pass
Clock tree, fast corner (sg13g2_stdcell_fast_1p32V_m40C), 6_final.odb, parasitics extracted (6_final.spef, capacitance x0.88)
Limits: insertion delay 2.70 ns, skew 0.60 ns

domain      sinks macros   min (ns)   max (ns)     skew    macros (ns)  result
core_clk     2714      8      0.842      1.071    0.229    0.902-1.003  pass
hclk          137      0      0.238      0.248    0.010              -  pass

core_clk   earliest u_align.bw_frame_q[14]_reg/CLK
core_clk   latest   u_align.segment_q[34]_reg/CLK
hclk       earliest u_ahb.wdata_q[22]_reg/CLK
hclk       latest   u_ahb.rdata_q[6]_reg/CLK
clock_tree_report fast: pass
