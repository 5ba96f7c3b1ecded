# ============================================================================
# slc_qual.toml : sign-off configuration of the quality-1 veto revision
# ============================================================================
# The veto is a metal-only ECO on the spare cells of slc_frame's final
# database (the same make signoff run). The design file is the patched
# copy that make writes (slot-order and veto patches, bench and the vectors
# of the patched generator); files.synth is that RTL synthesized again.
include = ["signoff/slc_eco.limits.toml", "signoff/slc.limits.toml"]
name    = "slc_qual"
design  = "build/qual/design/design.json"
patience = 3                       # a flat die of 3.1 mm2 with eight macros

# Pin order of the hand-off, generated from the database by scripts/pin_order.tcl
[[rebuilt]]
committed = "handoff/slc_qual_pin_order.txt"
built     = "build/views/slc_qual/slc_qual_pin_order.txt"

[files]
synth = "build/qual/synth/1_synth.v"
odb   = "build/qual/6_final.odb"
gds   = "build/qual/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
[frozen]
start  = "build/frame/6_final.odb"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "a metal-only change on the base's spare cells: every cell of slc_frame, spares and fill too, stays in its place and size, the ports, pins, their order, the outline and the clock tree stay, and TopMetal1 (the power grid's top layer) is held; Metal1 to Metal5 and their vias carry the new connections"

# No cell added, removed, resized or moved by the ECO
[[goal]]
figure = "qual_disturbance"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Window maps u_win_a0, u_win_a1, u_win_b0 and u_win_b1
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# pT tables u_pt_a0, u_pt_a1, u_pt_b0 and u_pt_b1
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/eco/constraints/slc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slc_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_reg", "u_csr.acknowledge_reg"]
reason = "request and acknowledge of the four-phase AHB handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.core_ready_reg"]
stages = 3
reason = "core-ready level into a three-flop chain on hclk whose first flop core_rst_n clears directly"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.hold_addr*", "u_ahb.hold_write_reg", "u_ahb.hold_wdata*"]
reason = "address, direction and write data are held while the request is up, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.reply_rdata*", "u_csr.reply_error_reg"]
reason = "read data and error are held while the acknowledge is up, and the slave takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset pin is asserted asynchronously and reaches only the core reset synchronizer and the first flop of the core-ready chain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the core reset synchronizer so that the tester controls every core_clk flop's reset, and the pin is held high while the chains shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by location during layout"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only ahb_trans[1] is decoded"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "stream_start_ns"       # leaves out the table load ahead of the stream
to_ns    = "stream_end_ns"
