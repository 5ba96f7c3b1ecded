# ============================================================================
# route.tcl : slot-order ECO, detailed routing and antennas
# ============================================================================
source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/views.tcl
source [file dirname [info script]]/../scope.tcl
source [file dirname [info script]]/../wiring.tcl

set ::clock_tree_built 1
load_routed_stage 1_connect.odb $flow_sdc
set block  [ord::get_db_block]
set before [cell_snapshot $block]

# The fill stays in place: the router works round it as round any cell,
# and the change must leave every cell where slc_eco has it. The clock
# wiring is held, so that the trees keep slc_eco's delays.
set held [hold_clock_wiring $block]
detail_route_eco frame_route

# Antennas are repaired with jumpers only, since a diode is a cell
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/frame_route_antennas_$round.txt]
    utl::info FLW 411 "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -jumper_only
    detail_route_eco frame_route
}
if {$violations > 0} {
    utl::error FLW 412 "$violations nets over the antenna ratio after three rounds of jumpers"
}

release_clock_wiring $block $held

if {[llength [changed_cells $block $before]] > 0 || [llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 413 "routing added, removed, moved or resized cells"
}
save_stage 2_route
