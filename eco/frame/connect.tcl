# ============================================================================
# connect.tcl : slot-order ECO, frame register D pins reconnected
# ============================================================================
source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/views.tcl
source [file dirname [info script]]/../scope.tcl

set ::clock_tree_built 1
load_routed_stage 0_base.odb $flow_sdc
set_routing_capacity
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slot layout
# ----------------------------------------------------------------------------
# Each field's bits in a slot before and after the change, high to low
set slot_width 19
set slot_count 4
set field_moves {
    segment 18 15   3  0
    matched 14 14   4  4
    sector  13 13   5  5
    charge  12 12   6  6
    roi      7  0  14  7
    pt      11  8  18 15
}

set source_bit [dict create]
for {set slot 0} {$slot < $slot_count} {incr slot} {
    set base [expr {$slot * $slot_width}]
    foreach {field old_high old_low new_high new_low} $field_moves {
        for {set offset 0} {$offset <= $old_high - $old_low} {incr offset} {
            dict set source_bit [expr {$base + $new_low + $offset}] [expr {$base + $old_low + $offset}]
        }
    }
}
set frame_width [expr {$slot_width * $slot_count}]
if {[dict size $source_bit] != $frame_width
        || [llength [lsort -unique -integer [dict values $source_bit]]] != $frame_width} {
    utl::error FLW 401 "the field moves are not a permutation of the $frame_width frame bits"
}

# ----------------------------------------------------------------------------
# Frame registers
# ----------------------------------------------------------------------------
set registers [dict create]
foreach inst [get_cells -hierarchical {u_rank.cand_frame*_reg}] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[regexp {^u_rank\.cand_frame\\\[(\d+)\\\]_reg$} [$db_inst getName] -> bit]} {
        dict set registers $bit $db_inst
    }
}
if {[dict size $registers] != $frame_width} {
    utl::error FLW 402 "[dict size $registers] cand_frame registers found, $frame_width expected"
}

# The net on each D pin as slc_eco has it, found at the pin
set slot_nets [dict create]
dict for {bit inst} $registers {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 403 "[$inst getName]/D is unconnected"
    }
    dict set slot_nets $bit $net
}

# Manhattan distance from a net's driver to a pin
proc driver_distance {net pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$pin getAvgXY] found pin_x pin_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
            return [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        }
    }
    utl::error FLW 406 "[$net getName] has no driving cell"
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------
set before [cell_snapshot $block]
global_route -start_incremental

dict for {bit inst} $registers {
    [$inst findITerm D] disconnect
}
set report [open $reports/frame_connections.txt w]
puts $report [format "%-28s %-20s %-20s %11s %11s" register "old D net" "new D net" "old wire um" "new wire um"]
dict for {bit inst} [lsort -stride 2 -integer -index 0 $registers] {
    set old_net [dict get $slot_nets $bit]
    set new_net [dict get $slot_nets [dict get $source_bit $bit]]
    set old_um [driver_distance $old_net [$inst findITerm D]]
    [$inst findITerm D] connect $new_net
    puts $report [format "%-28s %-20s %-20s %11.1f %11.1f" [$inst getName] [$old_net getName] [$new_net getName] \
        $old_um [driver_distance $new_net [$inst findITerm D]]]
}
close $report

# Every changed net is unrouted whole, so no old wire is left hanging
foreach net [dict values $slot_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/frame_connect_congestion.rpt

if {[llength [changed_cells $block $before]] > 0 || [llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 404 "the reconnection added, removed, moved or resized cells"
}
utl::info FLW 405 "[dict size $slot_nets] D pins of the cand_frame registers reconnected and their nets unrouted"
save_stage 1_connect
