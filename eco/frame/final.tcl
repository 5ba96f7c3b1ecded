# ============================================================================
# final.tcl : slot-order ECO, final database and reports
# ============================================================================
source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/views.tcl

set ::clock_tree_built 1
load_routed_stage 2_route.odb $flow_sdc

# No filler placement, unlike the pin-move ECO's last stage: every cell,
# fill too, stays as slc_eco has it.
check_placement -verbose
global_connect

save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $build/6_final.v

read_extracted 6_final
report_stage 6_final {slow typ fast}

# Paths into the frame registers, whose D wires the change drew anew
utl::redirectFileBegin $reports/6_final_frame_paths.txt
foreach corner {slow fast} delay {max min} {
    puts "Corner $corner, $delay"
    report_checks -path_delay $delay -scenes $corner -to [get_pins {u_rank.cand_frame*_reg/D}] \
        -group_path_count 5 -format end -digits 3
}
utl::redirectFileEnd

utl::redirectFileBegin $reports/6_final_clock_latency.txt
foreach corner {slow fast} {
    puts "Corner $corner"
    report_clock_latency -scenes $corner -digits 3
}
utl::redirectFileEnd
