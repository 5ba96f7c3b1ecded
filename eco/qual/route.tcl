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

# The clock wiring is held, so that the trees keep slc_frame's delays.
# Holding every routed net left shorts at the spares' and gates' pins that
# the router could not clear (run 026), so signal wires may be reworked
# beside the change, and the trial's extracted timing judges the setup
# family of the corridor.
route_metal_only $block qual_route [hold_clock_wiring $block]
save_stage 2_route
