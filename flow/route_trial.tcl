# ============================================================================
# route_trial.tcl : quick global route of a placed database, to judge a
# placement or clock tree before the real route
# ============================================================================
# TRIAL_DB names the stage database (such as 3_place.odb or 4_cts.odb). The
# route is cut off after a few rounds of congestion repair, and the overflow
# per layer and the nets over macros are written to reports/trial_*.
source [file dirname [info script]]/common.tcl

set ::clock_tree_built [string match 4_* $::env(TRIAL_DB)]
load_stage $::env(TRIAL_DB) $flow_sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stem  [file rootname $::env(TRIAL_DB)]

set_routing_capacity

utl::redirectFileBegin $reports/trial_${stem}_route.txt
global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $reports/trial_${stem}_congestion.rpt -verbose
utl::redirectFileEnd

# Nets named in zero-capacity edges run over a macro.
set report [open $reports/trial_${stem}_congestion.rpt]
set text [read $report]
close $report
set over_macros [dict create]
foreach {match sources capacity} [regexp -all -inline \
        {congestion\n\tsrcs: ([^\n]*)\n\tcomment: capacity:(\d+)} $text] {
    if {$capacity == 0} {
        foreach source [split $sources " "] {
            dict incr over_macros [string range $source 4 end]
        }
    }
}
set out [open $reports/trial_${stem}_over_macros.txt w]
dict for {name count} $over_macros {
    puts $out "$name $count"
}
close $out
utl::info FLW 60 "trial route of $::env(TRIAL_DB): [dict size $over_macros] nets over macros"
