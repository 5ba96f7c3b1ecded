# ============================================================================
# final.tcl : fill, final database and views of the ECO revision
# ============================================================================
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/views.tcl

set ::clock_tree_built 1
load_routed_stage $::env(ECO_IN).odb $flow_sdc

# The gaps that the ECO left get the base's plain fill; elsewhere the fill
# comes back as it was, cell for cell.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $build/6_final.v

read_extracted 6_final
report_stage 6_final {slow typ fast}
utl::redirectFileBegin $reports/6_final_clock_latency.txt
foreach corner {slow fast} {
    puts "Corner $corner"
    report_clock_latency -scenes $corner -digits 3
}
utl::redirectFileEnd
