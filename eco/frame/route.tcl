# ============================================================================
# route.tcl : slot-order ECO, detailed routing and antennas
# ============================================================================
source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/views.tcl
source [file dirname [info script]]/../scope.tcl
source [file dirname [info script]]/../wiring.tcl

set ::clock_tree_built 1
load_routed_stage 1_connect.odb $flow_sdc
set block [ord::get_db_block]

# The fill stays in place: the router works round it as round any cell,
# and the change must leave every cell where slc_eco has it. The clock
# wiring is held, so that the trees keep slc_eco's delays.
route_metal_only $block frame_route [hold_clock_wiring $block]
save_stage 2_route
