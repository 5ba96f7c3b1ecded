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
    global_route -congestion_iterations 5 -congestion_report_file $trial -allow_congestion
    set crossing_count [split_crossings $trial]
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
file delete -force $reports/5_1_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt \
    -allow_congestion -verbose
set overflow 0
if {[file exists $reports/5_1_congestion.rpt]} {
    set report [open $reports/5_1_congestion.rpt]
    foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $report]] {
        incr overflow $amount
    }
    close $report
}
if {$overflow > 0} {
    write_db $build/5_1_grt_overflow.odb
    utl::error FLW 54 "global route left $overflow units of overflow (reports/5_1_congestion.rpt)"
}
utl::info FLW 55 "global route without overflow"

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
