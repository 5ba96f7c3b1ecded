# ============================================================================
# final.tcl : quality-1 veto, final database and reports
# ============================================================================
source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/views.tcl
source [file dirname [info script]]/../wiring.tcl

final_metal_only

# Paths through the gated quality bits and from the veto's flops
utl::redirectFileBegin $reports/6_final_veto_paths.txt
foreach corner {slow fast} delay {max min} {
    puts "Corner $corner, $delay, through the gated quality bits"
    report_checks -path_delay $delay -scenes $corner -through [get_nets eco_q1_gated_*] \
        -group_path_count 5 -format end -digits 3
    puts "Corner $corner, $delay, into the veto's register and stages"
    report_checks -path_delay $delay -scenes $corner -through [get_nets {eco_q1_veto_*_next eco_match_q1_veto_*_next}] \
        -group_path_count 6 -format end -digits 3
    puts "Corner $corner, $delay, through the veto's complement in each array"
    report_checks -path_delay $delay -scenes $corner -through [get_nets eco_q1_veto_n_*] \
        -group_path_count 5 -format end -digits 3
}
utl::redirectFileEnd
