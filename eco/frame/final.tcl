# ============================================================================
# final.tcl : slot-order ECO, final database and reports
# ============================================================================
source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/views.tcl
source [file dirname [info script]]/../wiring.tcl

final_metal_only

# Paths into the frame registers, whose D wires the change drew anew
utl::redirectFileBegin $reports/6_final_frame_paths.txt
foreach corner {slow fast} delay {max min} {
    puts "Corner $corner, $delay"
    report_checks -path_delay $delay -scenes $corner -to [get_pins {u_rank.cand_frame*_reg/D}] \
        -group_path_count 5 -format end -digits 3
}
utl::redirectFileEnd
