# ============================================================================
# pin_order.tcl : signal pins in order along each die edge
# ============================================================================
source [file join [file dirname [info script]] views/inputs.tcl]
require_settings {PIN_ORDER_DB PIN_ORDER_FILE} {PIN_ORDER_DB}

read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Edges of the outline
# ----------------------------------------------------------------------------
# The polygon may repeat its first point at the end.
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    lappend points [list [$point x] [$point y]]
}
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}

set twice_area 0
foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    incr twice_area [expr {$x0 * $y1 - $x1 * $y0}]
}
set clockwise [expr {$twice_area < 0}]

# Each edge is {facing coordinate low high}, the coordinate being where it
# stands across its own direction and the span being along it.
set edges {}
foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$dx == 0 && $dy == 0} {
        continue
    }
    if {$dx != 0 && $dy != 0} {
        puts "FAIL  the die outline has a slanted edge"
        exit 1
    }
    # Outward normal: right of the walk for a counterclockwise outline
    if {$clockwise} {
        set normal_x [expr {-$dy}]
        set normal_y $dx
    } else {
        set normal_x $dy
        set normal_y [expr {-$dx}]
    }
    if {$normal_y > 0} {
        lappend edges [list north $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } elseif {$normal_y < 0} {
        lappend edges [list south $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } elseif {$normal_x > 0} {
        lappend edges [list east $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
        lappend edges [list west $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}

# The outermost edge of a facing takes its plain name, and an edge set back
# from it faces into the notch.
set named {}
foreach facing {north south east west} {
    set outward [expr {$facing in {north east} ? "-decreasing" : "-increasing"}]
    set sides [lsort -integer -index 1 $outward [lsearch -all -inline -index 0 $edges $facing]]
    if {[llength $sides] > 2} {
        puts "FAIL  the outline has [llength $sides] $facing-facing edges, more than an L"
        exit 1
    }
    if {[llength $sides] > 0} {
        dict set named $facing [lindex $sides 0]
    }
    if {[llength $sides] == 2} {
        dict set named notch_$facing [lindex $sides 1]
    }
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
set order {west south notch_north notch_east north east}
foreach name [dict keys $named] {
    if {$name ni $order} {
        puts "FAIL  the outline has a $name edge, which the L-shaped die has not"
        exit 1
    }
}

set rows [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
        puts "FAIL  pin $name has no shape"
        exit 1
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    set found ""
    dict for {edge side} $named {
        lassign $side facing coordinate low high
        switch -- $facing {
            north { set touches [expr {[$box yMax] == $coordinate}]; set along $center_x }
            south { set touches [expr {[$box yMin] == $coordinate}]; set along $center_x }
            east  { set touches [expr {[$box xMax] == $coordinate}]; set along $center_y }
            west  { set touches [expr {[$box xMin] == $coordinate}]; set along $center_y }
        }
        if {$touches && $along >= $low && $along <= $high} {
            set found $edge
            break
        }
    }
    if {$found eq ""} {
        puts "FAIL  pin $name lies on no edge of the die"
        exit 1
    }
    dict lappend rows $found [list $name $layer $along]
}
if {[dict size $rows] == 0} {
    puts "FAIL  no signal pins in $::env(PIN_ORDER_DB)"
    exit 1
}

# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------
# Positions are the pin centres, x along horizontal edges and y along
# vertical ones, and each edge is listed from its low end.
set out [open $::env(PIN_ORDER_FILE) w]
puts $out "# Generated by scripts/pin_order.tcl from $::env(PIN_ORDER_DB)"
puts $out [format "# %-14s %-12s %-10s %12s" pin edge layer position_um]
foreach edge $order {
    if {![dict exists $rows $edge]} {
        continue
    }
    set pins [lsort -real -index 2 [dict get $rows $edge]]
    foreach pin $pins {
        lassign $pin name layer along
        puts $out [format "%-16s %-12s %-10s %12.3f" $name $edge $layer [expr {double($along) / $dbu}]]
    }
    puts [format "%-12s %4d pins" $edge [llength $pins]]
}
close $out
