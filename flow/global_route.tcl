# ============================================================================
# global_route.tcl : global routing, congestion and antenna repair
# ============================================================================
source [file dirname [info script]]/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage 4_cts.odb $flow_sdc $corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------
# Metal2 and Metal3 keep spare tracks for pin access, because a crowded
# Metal2 slows the detailed router more than anything else. With 0.65 on
# Metal2 and 0.15 on Metal4 the corridor ran out of north-south tracks and
# nets spilled over the west macros (354 units on a five-round trial of the
# tree database); 0.5 and 0.1 left 1 unit (run 006).
set_routing_capacity

# ----------------------------------------------------------------------------
# Nets across the macro stacks
# ----------------------------------------------------------------------------
# Stage 3_3 led the nets of the placed netlist round the stacks; the clock
# tree and its repair buffers may have added new ones, which are led round
# here, and trial routes find the rest.
set stack_prefix stack_route
source [file join [file dirname [info script]] stacks.tcl]

set led [lead_all_crossings]
utl::info FLW 52 "$led nets with pins on both sides of a macro led round it"
detailed_placement

for {set round 1} {$round <= 4} {incr round} {
    set trial $reports/5_1_trial_${round}_congestion.rpt
    file delete -force $trial
    utl::teeStringBegin
    global_route -congestion_iterations 5 -congestion_report_file $trial -allow_congestion
    set route_messages [utl::teeStringEnd]
    # The router writes the report only when the route ends with congestion
    # (GRT-0115); without it no net runs through a macro.
    if {[file exists $trial]} {
        set crossing_count [split_crossings $trial]
    } elseif {[string match {*GRT-0115*} $route_messages]} {
        utl::error FLW 238 "trial route $round ended with congestion but wrote no report $trial"
    } else {
        set crossing_count 0
    }
    utl::info FLW 50 "trial route $round: $crossing_count nets through macros, $stack_buffers buffers so far"
    if {$crossing_count == 0} {
        break
    }
    detailed_placement
}

global_connect
detailed_placement
check_placement

# The new buffers and the detours change the timing, so both corners are
# repaired again on placement parasitics before the final route.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 20
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Left to itself the router restarts its rounds after dropping the clock
# nets' spacing rules and never stops while overflow remains (run 006), so
# it is cut off after 50 rounds. Any overflow left then stops the flow
# before detailed routing; the database is kept under another name.
source [file join [file dirname [info script]] routing.tcl]
route_without_overflow 5_1_grt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The routed wires are longer than the placement estimate, most of all the
# detours round the stacks: the first route read -0.70 ns setup and -0.52 ns
# hold at the slow corner, the hold misses on SRAM data pins whose clock is
# padded late (run 006). Both are repaired on the route's parasitics, and
# the whole block is routed again, which takes well under a minute.
estimate_parasitics -global_routing
report_stage 5_1_grt_first_route $corners
# With 20 passes and no last gasp, repair stopped at -0.325 ns here; the
# full repair with up to 100 passes met setup on the same database (run
# 006). A margin of 50 ps is kept for extraction after detailed routing.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 20
detailed_placement
check_placement
global_connect
route_without_overflow 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt_before_antenna $corners

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $reports/5_1_antennas.txt

estimate_parasitics -global_routing
report_stage 5_1_grt $corners
save_stage 5_1_grt
