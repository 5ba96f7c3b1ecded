# ============================================================================
# eco_reach.tcl : port-to-register reach under the pin-move budgets
# ============================================================================
# An estimate, not a check: the small-wheel pins are moved on paper to the
# notch's east-facing edge and each path's slack is scaled by the wire it
# gains, at the delay per micrometre that the base's own small-wheel paths
# show at the slow corner.
foreach name {REACH_DB REACH_SPEF REACH_REPORT SW_INPUT_ECO_NS CAND_OUTPUT_ECO_NS LIB_SLOW SRAM_LIBS_SLOW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Slow corner with extracted parasitics
# ----------------------------------------------------------------------------
foreach library [concat [list $::env(LIB_SLOW)] $::env(SRAM_LIBS_SLOW)] {
    read_liberty $library
}
read_db $::env(REACH_DB)
set ::clock_tree_built 1
read_sdc [file rootname $::env(REACH_DB)].sdc
set spef [file join [file dirname $::env(REACH_REPORT)] reach_slow.spef]
exec sed -e {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $::env(REACH_SPEF) > $spef
if {[catch {exec grep -c {^\*C_UNIT 1.12 PF$} $spef}]} {
    puts "FAIL  no capacitance unit line in $::env(REACH_SPEF)"
    exit 1
}
read_spef $spef
file delete $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set corner {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
        set corner [list [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]]
    }
}
if {$corner eq ""} {
    puts "FAIL  no notch in the die outline"
    exit 1
}
lassign $corner corner_x corner_y
set edge_top [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Worst path of each port
# ----------------------------------------------------------------------------
proc port_path {port} {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set end endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set end startpoint
    }
    if {[llength $paths] != 1} {
        puts "FAIL  no timed path at $name"
        exit 1
    }
    set path [lindex $paths 0]
    set pin [get_property $path $end]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
    lassign [$inst getLocation] x y
    return [list $name [get_property $path slack] [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set small_wheel {}
foreach port [get_ports {sw_strobe sw_bcid* sw_frame*}] {
    lappend small_wheel [port_path $port]
}
set candidates {}
foreach port [get_ports {cand_strobe cand_bcid* cand_error cand_frame*}] {
    lappend candidates [port_path $port]
}

# ----------------------------------------------------------------------------
# Delay per micrometre
# ----------------------------------------------------------------------------
# A least-squares line of slack against pin-to-register distance over the
# small-wheel data ports; the strobe ends at a clock gate and is left out.
set n 0
set sum_d 0.0
set sum_s 0.0
set sum_dd 0.0
set sum_ds 0.0
foreach row $small_wheel {
    lassign $row name slack register px py rx ry
    if {$name eq "sw_strobe"} {
        continue
    }
    set distance [expr {abs($px - $rx) + abs($py - $ry)}]
    incr n
    set sum_d  [expr {$sum_d + $distance}]
    set sum_s  [expr {$sum_s + $slack}]
    set sum_dd [expr {$sum_dd + $distance * $distance}]
    set sum_ds [expr {$sum_ds + $distance * $slack}]
}
set slope [expr {($n * $sum_ds - $sum_d * $sum_s) / ($n * $sum_dd - $sum_d * $sum_d)}]
set per_um [expr {max(0.0, -$slope)}]

# ----------------------------------------------------------------------------
# Pins on the east-facing edge
# ----------------------------------------------------------------------------
# The pins keep their order, from the corner northwards, at an even pitch.
set input_gain [expr {$::env(SW_INPUT_ECO_NS) - 3.3}]
set ordered [lsort -real -index 3 $small_wheel]
set pitch [expr {($edge_top - $corner_y) / [llength $ordered]}]
set estimates {}
set index 0
foreach row $ordered {
    lassign $row name slack register px py rx ry
    set ex $corner_x
    set ey [expr {$corner_y + ($index + 0.5) * $pitch}]
    set base_distance [expr {abs($px - $rx) + abs($py - $ry)}]
    set eco_distance [expr {abs($ex - $rx) + abs($ey - $ry)}]
    set estimate [expr {$slack - $input_gain - $per_um * ($eco_distance - $base_distance)}]
    lappend estimates [list $name $slack $base_distance $eco_distance $estimate $register]
    incr index
}
set output_gain [expr {$::env(CAND_OUTPUT_ECO_NS) - 3.0}]
set output_rows {}
foreach row $candidates {
    lassign $row name slack register px py rx ry
    lappend output_rows [list $name $slack [expr {abs($px - $rx) + abs($py - $ry)}] [expr {$slack - $output_gain}] $register]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $::env(REACH_REPORT) w]
puts $out "Port reach under the pin-move budgets, [file tail $::env(REACH_DB)], slow corner, extracted parasitics"
puts $out [format "Notch corner (%.1f, %.1f) um; east-facing edge up to y %.1f um" $corner_x $corner_y $edge_top]
puts $out [format "Delay per mm from %d small-wheel data ports: %.3f ns" $n [expr {$per_um * 1000}]]
puts $out ""
set distances [lsort -real [lmap row $estimates { lindex $row 2 }]]
set eco_distances [lsort -real [lmap row $estimates { lindex $row 3 }]]
set by_estimate [lsort -real -index 4 $estimates]
puts $out [format "sw_*   %d ports, base budget 3.3 ns, ECO budget %.1f ns" [llength $estimates] $::env(SW_INPUT_ECO_NS)]
puts $out [format "       pin to register now: median %.0f um, longest %.0f um" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
puts $out [format "       from the east-facing edge: median %.0f um, longest %.0f um" \
    [lindex $eco_distances [expr {[llength $eco_distances] / 2}]] [lindex $eco_distances end]]
puts $out [format "       worst slack now %.3f ns, estimated after the move %.3f ns" \
    [lindex [lsort -real [lmap row $estimates { lindex $row 1 }]] 0] [lindex [lindex $by_estimate 0] 4]]
set by_output [lsort -real -index 3 $output_rows]
set output_distances [lsort -real [lmap row $output_rows { lindex $row 2 }]]
puts $out [format "cand_* %d ports, base budget 3.0 ns, ECO budget %.1f ns, pins unmoved" [llength $output_rows] $::env(CAND_OUTPUT_ECO_NS)]
puts $out [format "       register to pin: longest %.0f um; worst slack now %.3f ns, under the ECO budget %.3f ns" \
    [lindex $output_distances end] [lindex [lindex $by_output 0] 1] [lindex [lindex $by_output 0] 3]]
puts $out ""
puts $out "Ten worst small-wheel ports after the move"
puts $out [format "%-16s %9s %9s %9s %9s  %s" port "slack" "now um" "ECO um" "estimate" register]
foreach row [lrange $by_estimate 0 9] {
    lassign $row name slack base_distance eco_distance estimate register
    puts $out [format "%-16s %9.3f %9.0f %9.0f %9.3f  %s" $name $slack $base_distance $eco_distance $estimate $register]
}
close $out
