# ============================================================================
# route_eco.tcl : timing repair on the routed database
# ============================================================================
# The last setup and hold misses are repaired on extracted parasitics of the
# routed block, with only the repair's own cells moving, and the block is
# then routed again.
source [file dirname [info script]]/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage 5_2_route.odb $flow_sdc $corners
set_routing_capacity

set block [ord::get_db_block]

# The nominal extraction of the kit's rules. This view disagrees with
# sign-off, which reads its own SPEF per corner: after the first detailed
# route it read hold -0.83 ns on 602 endpoints and setup +0.35 ns, where
# sign-off found hold met and setup -1.64 ns (run 006). Repairing on the
# SPEF read back per corner crashed the setup repair (signal 11 in the
# global router's pin positions, from UnbufferMove), so this stage still
# repairs on this view; see the open items.
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}

extract
report_stage 5_3_before_eco $corners

# Where every cell stands and what it is, to find what the repair touched.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Setup first, then hold with setup kept.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
repair_timing -setup -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 10
set hold_cells 0
# The SRAM inputs need 0.8 to 1.0 ns of hold at the slow corner, and the
# repair can leave some short (RSZ-0064). Each SRAM input still short of the
# margin gets a delay cell right in front of it, for up to four rounds; the
# SRAM inputs have over 5 ns of setup slack. The new nets have no
# parasitics until the block is extracted again.
for {set round 1} {$round <= 4} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN_NS) \
            -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set inst [$block findInst [file dirname [get_full_name $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend short $pin
        }
    }
    utl::info FLW 83 "hold round $round: [llength $short] SRAM inputs short of hold"
    if {[llength $short] == 0} {
        break
    }
    foreach pin $short {
        incr ::hold_cells
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
            -buffer_name hold_delay_$::hold_cells -net_name hold_delay_net_$::hold_cells
    }
}

# New and resized cells are legalized; cells that did not change are locked
# so that only the repair's own cells move.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement

# Every wire is cleared and the block is routed again. Keeping the other
# nets' wires failed: the detailed router could not read back some of its
# own patches from the database (DRT-1010, run 006).
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::info FLW 80 "$cleared wires cleared"
global_connect
source [file join [file dirname [info script]] routing.tcl]
route_without_overflow 5_3_route_eco

# The global route's antenna repair with a margin of 20% found nothing, yet
# the detailed route left 37 nets over the ratio (run 006), so the margin is
# 50% here.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
check_placement
global_connect

detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_3_antennas.txt

# The database is written before extraction, which drops the detailed
# router's patches: saved after it, the block had 9,700 minimum-area
# violations at sign-off (run 006).
save_stage 5_3_route_eco
extract
report_stage 5_3_route_eco $corners
