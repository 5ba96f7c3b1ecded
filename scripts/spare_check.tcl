# ============================================================================
# spare_check.tcl : spare cells against the base's plan, by region
# ============================================================================
foreach name {SPARE_DB SPARE_PLAN SPARE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [list $::env(SPARE_DB) $::env(SPARE_PLAN)] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan written by the spare stage
# ----------------------------------------------------------------------------
set plan [dict create]
set stream [open $::env(SPARE_PLAN) r]
gets $stream header
while {[gets $stream line] >= 0} {
    if {[llength $line] != 5 || ![string match spare_* [lindex $line 0]]} {
        puts "FAIL  unread line in $::env(SPARE_PLAN): $line"
        exit 1
    }
    dict set plan [lindex $line 0] [lrange $line 1 end]
}
close $stream
if {[dict size $plan] == 0} {
    puts "FAIL  $::env(SPARE_PLAN) lists no spare cells"
    exit 1
}

# ----------------------------------------------------------------------------
# Cells in the database
# ----------------------------------------------------------------------------
# A spare is in use once an input has left its bank's tie net or an output
# drives a net.
set failures {}
set found [dict create]
set banks [dict create]
set regions [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    dict set found $name 1
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set actual [list $master [format %.2f [expr {[$box xMin] / double($dbu)}]] \
        [format %.2f [expr {[$box yMin] / double($dbu)}]] [$inst getOrient]]
    if {![dict exists $plan $name]} {
        lappend failures "$name is not in the plan"
        continue
    }
    if {$actual ne [dict get $plan $name]} {
        lappend failures "$name is $actual, planned [dict get $plan $name]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "$name is [$inst getPlacementStatus], not FIRM"
    }
    regexp {^(spare_([a-z]+)\d+)_\w+$} $name -> bank region
    dict set banks $region $bank 1
    set flop [string match sg13g2_sdf* $master]
    if {!$flop && ![$inst isDoNotTouch]} {
        lappend failures "$name is no longer do-not-touch"
    }

    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && !$flop && ![string match sg13g2_tie* $master]} {
                set used 1
            }
        } elseif {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SCD SCE}} {
                continue
            }
            if {$net eq "NULL" || ![string match spare_*_high [$net getName]]} {
                set used 1
            }
        }
    }
    dict incr regions "$region cells"
    dict incr regions "$region flops" $flop
    dict incr regions "$region used" $used
    if {$used} {
        dict lappend regions "$region names" $name
    }
}
dict for {name spot} $plan {
    if {![dict exists $found $name]} {
        lappend failures "$name is missing"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(SPARE_REPORT) w]
puts $report "Spare cells of $::env(SPARE_DB) against $::env(SPARE_PLAN)\n"
puts $report [format "%-7s %6s %6s %6s %6s" region banks cells flops used]
set totals {0 0 0 0}
foreach region [lsort -unique [lmap key [dict keys $regions] {lindex $key 0}]] {
    set cells [dict get $regions "$region cells"]
    set row [list [dict size [dict get $banks $region]] $cells [dict get $regions "$region flops"] [dict get $regions "$region used"]]
    puts $report [format "%-7s %6d %6d %6d %6d" $region {*}$row]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $report [format "%-7s %6d %6d %6d %6d" total {*}$totals]
foreach key [lsort [dict keys $regions "* names"]] {
    puts $report "\nIn use in region [lindex $key 0]: [join [lsort [dict get $regions $key]] {, }]"
}
foreach failure $failures {
    puts $report "FAIL  $failure"
}
puts $report [expr {[llength $failures] ? "spare_check: fail" : "spare_check: pass"}]
close $report
if {[llength $failures] > 0} {
    puts "spare_check: [llength $failures] failures, such as [lindex $failures 0]"
    exit 1
}
puts "spare_check: pass"
exit 0
