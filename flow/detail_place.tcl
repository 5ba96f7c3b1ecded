# ============================================================================
# detail_place.tcl : legal placement and stage reports
# ============================================================================
source [file dirname [info script]]/common.tcl

load_stage 3_3_resize.odb $flow_sdc

# The legalizer reads the corridor's density cap as a hard blockage and
# then has to move the corridor's cells more than 200 um. The cap has
# shaped global placement already, so it is made soft here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setSoft
    }
}

detailed_placement

# Legalization moves a few cells far from their drivers, so slews and setup
# are repaired once more on the legal placement and the changes legalized.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_place

# Candidate outputs against the budget of the pin-move revision
set_output_delay $::env(CAND_OUTPUT_ECO_NS) -clock core_clk [get_ports cand_*]
utl::redirectFileBegin $reports/3_place_cand_eco.txt
puts "Candidate outputs with an output delay of $::env(CAND_OUTPUT_ECO_NS) ns"
report_checks -to [get_ports cand_*] -group_path_count 5 -format end -digits 3
report_checks -to [get_ports cand_*] -digits 3
utl::redirectFileEnd

# Supplies of every cell and macro must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_place
