# ============================================================================
# connect.tcl : quality-1 veto, spares reconnected and nets unrouted
# ============================================================================
source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/views.tcl
source [file dirname [info script]]/../scope.tcl
source [file dirname [info script]]/veto.tcl

set ::clock_tree_built 1
load_routed_stage 0_base.odb $flow_sdc
set_routing_capacity
set block [ord::get_db_block]

set before [cell_snapshot $block]
global_route -start_incremental
set points [build_veto $block]

# Every changed net is unrouted whole, so no old wire is left hanging
set changed [lsort -unique $::touched_nets]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/qual_connect_congestion.rpt

if {[llength [changed_cells $block $before]] > 0 || [llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 710 "the reconnection added, removed, moved or resized cells"
}

set report [open $reports/qual_connections.txt w]
puts $report [format "%-6s %-8s %-22s %-26s %s" array segment "quality gate" "quality bit net" spare]
foreach point $points {
    puts $report [format "%-6s %-8s %-22s %-26s %s" {*}[string map {\\ ""} $point]]
}
puts $report ""
puts $report [format "%-22s %-18s %-36s %s" spare master purpose "um from target"]
foreach item $::used {
    puts $report [format "%-22s %-18s %-36s %s" {*}$item]
}
close $report
utl::info FLW 711 "[llength $::used] spares used, [llength $changed] nets unrouted"
save_stage 1_connect
