# ============================================================================
# route_eco.tcl : timing repair on the routed database
# ============================================================================
# The last setup and hold misses are repaired on extracted parasitics of the
# routed block. Only the nets of new, resized or moved cells lose their
# wires and are routed again; the rest of the routing stays.
source [file dirname [info script]]/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage 5_2_route.odb $flow_sdc $corners
set_routing_capacity

set block [ord::get_db_block]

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

# Extraction puts the flops' clocks up to 0.55 ns ahead of the SRAM clock
# pins, which the placement estimate had not shown, and the SRAM inputs
# need 0.8 to 1.0 ns of hold at the slow corner: 602 endpoints missed hold
# by up to 0.83 ns after the first detailed route (run 006).
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
repair_timing -setup -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 10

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

# Nets of every cell that is new, resized or moved lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set cleared 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::info FLW 80 "[dict size $touched] nets touched by the repair, $cleared wires cleared"
global_connect

# Guides for every net, then the detailed router, which keeps the wires it
# finds and routes the nets that have none.
source [file join [file dirname [info script]] routing.tcl]
route_without_overflow 5_3_route_eco
detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_end_iter 64 -verbose 1

# The global route's antenna repair left 37 nets over the ratio once the
# detailed router had laid the real wires (run 006). Diodes are added on the
# routed wires and the router runs again, up to three times.
for {set round 1} {$round <= 3} {incr round} {
    utl::teeStringBegin
    check_antennas -report_file $reports/5_3_antennas.txt
    set messages [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $messages -> antenna_nets]} {
        utl::error FLW 81 "no antenna count in check_antennas' messages"
    }
    utl::info FLW 82 "antenna round $round: $antenna_nets nets over the ratio"
    if {$antenna_nets == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_placement
    global_connect
    detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_3_antennas.txt

extract
report_stage 5_3_route_eco $corners
save_stage 5_3_route_eco
