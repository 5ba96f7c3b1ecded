# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================
source [file dirname [info script]]/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage 5_1_grt.odb $flow_sdc $corners

# The routing layers, Metal2 to MAX_ROUTING_LAYER, are set by load_stage.
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

check_antennas -report_file $reports/5_2_antennas.txt

save_stage 5_2_route
