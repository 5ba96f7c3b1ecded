# ============================================================================
# route.tcl : quality-1 veto, detailed routing and antennas
# ============================================================================
source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/views.tcl
source [file dirname [info script]]/../scope.tcl
source [file dirname [info script]]/../wiring.tcl

set ::clock_tree_built 1
load_routed_stage 1_connect.odb $flow_sdc
set block [ord::get_db_block]

# Every routed net keeps its wires and the router draws only the unrouted
# nets of the change, so that the corridor's setup family (segment
# registers to pass_q) and the clock trees keep slc_frame's wiring. Only
# the held nets that block a new pin's access are freed.
route_metal_only $block qual_route [hold_routed_wiring $block] 1
save_stage 2_route
