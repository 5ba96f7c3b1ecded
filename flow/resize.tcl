# ============================================================================
# resize.tcl : electrical and setup repair after global placement
# ============================================================================
source [file dirname [info script]]/common.tcl

load_stage 3_2_scan_stitch.odb $flow_sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every switching port gets its own buffer, test inputs included.
buffer_ports -inputs -outputs

# The west macros block Metal1 to Metal4 and Metal5 runs east-west, so a net
# with pins on both sides of the stack must go round it through the
# corridor, a detour that the global router does not find (run 005). Such
# nets are led round the stack by two buffers beside it before repair, so
# that repair buffers each side on its own.
set stack_prefix stack_place
source [file join [file dirname [info script]] stacks.tcl]
utl::info FLW 53 "[lead_all_crossings] nets with pins on both sides of a macro led round it"

# Candidate outputs are repaired against the budget of the pin-move revision
# (4.2 ns), so that revision only has to mend the small-wheel port nets.
set_output_delay $::env(CAND_OUTPUT_ECO_NS) -clock core_clk [get_ports cand_*]

repair_design -slew_margin 10 -cap_margin 10

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -skip_last_gasp

report_stage 3_3_resize
save_stage 3_3_resize
