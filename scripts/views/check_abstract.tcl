# ============================================================================
# check_abstract.tcl : LEF abstract read back against the DEF
# ============================================================================
source [file join [file dirname [info script]] inputs.tcl]
require_settings {CHECK_LEF CHECK_DEF CHECK_PIN_ORDER PLATFORM_DIR} {CHECK_LEF CHECK_DEF CHECK_PIN_ORDER}

# ----------------------------------------------------------------------------
# DEF outline and pins
# ----------------------------------------------------------------------------
# Signal pins are written with one shape and orientation N. Supply pins
# are counted out.
set def [open $::env(CHECK_DEF) r]
set design ""
set def_dbu 0
set outline {}
set def_pins [dict create]
set in_pins 0
while {[gets $def line] >= 0} {
    if {[regexp {^DESIGN (\S+) ;} $line -> design]} {
        continue
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_dbu]} {
        continue
    }
    if {[regexp {^DIEAREA (.*) ;} $line -> points]} {
        set outline [regexp -all -inline {\-?\d+} $points]
        continue
    }
    if {[regexp {^PINS \d+ ;} $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} {
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
        set use SIGNAL
        regexp {\+ USE (\S+)} $line -> use
        dict set def_pins $pin use $use
        dict set def_pins $pin shapes {}
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set shapes [dict get $def_pins $pin shapes]
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
        dict set def_pins $pin shapes $shapes
    } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        dict set def_pins $pin location [list $x $y $orient]
    }
}
close $def
if {[llength $outline] == 4} {
    lassign $outline left bottom right top
    set outline [list $left $bottom $left $top $right $top $right $bottom]
}
if {$design eq "" || $def_dbu == 0 || [llength $outline] < 8 || [dict size $def_pins] == 0} {
    puts "FAIL  $::env(CHECK_DEF) has no design name, units, outline or pins"
    exit 1
}

# ----------------------------------------------------------------------------
# Abstract, read alone
# ----------------------------------------------------------------------------
utl::teeStringBegin
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(CHECK_LEF)
set messages [utl::teeStringEnd]
set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*$} $messages]
if {[llength $complaints] > 0} {
    puts "FAIL  reading $::env(CHECK_LEF) gave [llength $complaints] warnings or errors:"
    puts [join [lrange $complaints 0 9] \n]
    exit 1
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL  $::env(CHECK_LEF) has no macro $design"
    exit 1
}
if {![$master isBlock]} {
    puts "FAIL  $design is of class [$master getType], not a block"
    exit 1
}
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scale [expr {double($lef_dbu) / $def_dbu}]

# ----------------------------------------------------------------------------
# Outline and obstructions
# ----------------------------------------------------------------------------
set xs {}
set ys {}
set twice_area 0
set count [llength $outline]
for {set index 0} {$index < $count} {incr index 2} {
    set x0 [lindex $outline $index]
    set y0 [lindex $outline $index+1]
    set x1 [lindex $outline [expr {($index + 2) % $count}]]
    set y1 [lindex $outline [expr {($index + 3) % $count}]]
    lappend xs $x0
    lappend ys $y0
    set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
}
set die_width  [expr {round(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * $scale)}]
set die_height [expr {round(([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) * $scale)}]
set die_area   [expr {abs($twice_area) / 2.0 * $scale * $scale}]
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    puts "FAIL  $design is [$master getWidth] x [$master getHeight], the DEF's die $die_width x $die_height"
    exit 1
}

# The obstruction boxes of a layer, which read_lef cuts from the polygon,
# must cover the L exactly, so their areas add up to the die's.
set expected {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5}
set covered [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $covered $layer]} {
        dict set covered $layer 0.0
    }
    dict set covered $layer [expr {[dict get $covered $layer] + double([$box getDX]) * [$box getDY]}]
}
if {[lsort [dict keys $covered]] ne [lsort $expected]} {
    puts "FAIL  obstructions on [lsort [dict keys $covered]], expected on [lsort $expected]"
    exit 1
}
dict for {layer area} $covered {
    if {abs($area - $die_area) > 1.0} {
        puts [format "FAIL  obstructions on %s cover %.1f um2, the die %.1f um2" \
            $layer [expr {$area / $lef_dbu / $lef_dbu}] [expr {$die_area / $lef_dbu / $lef_dbu}]]
        exit 1
    }
}
puts [format "outline: %d corners, %.1f um2 on %s" \
    [expr {$count / 2}] [expr {$die_area / $lef_dbu / $lef_dbu}] [join $expected { }]]

# ----------------------------------------------------------------------------
# Pins against the DEF
# ----------------------------------------------------------------------------
set order [open $::env(CHECK_PIN_ORDER) r]
set checked [dict create]
while {[gets $order line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line pin edge layer position
    if {![dict exists $def_pins $pin location] || [llength [dict get $def_pins $pin shapes]] != 1} {
        puts "FAIL  $pin is not a one-shape pin in $::env(CHECK_DEF)"
        exit 1
    }
    lassign [dict get $def_pins $pin location] x y orient
    if {$orient ne "N"} {
        puts "FAIL  $pin is placed with orientation $orient, which this check does not read"
        exit 1
    }
    lassign [lindex [dict get $def_pins $pin shapes] 0] def_layer x0 y0 x1 y1
    set def_box [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
        expr {round($value * $scale)}
    }]

    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        puts "FAIL  $design has no pin $pin"
        exit 1
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$shapes ne [list [concat $def_layer $def_box]]} {
        puts "FAIL  $pin is $shapes in the LEF and [concat $def_layer $def_box] in the DEF"
        exit 1
    }
    if {$layer ne $def_layer} {
        puts "FAIL  $pin is on $layer in the pin order and on $def_layer in the DEF"
        exit 1
    }
    lassign $def_box left bottom right top
    if {$edge in {west east notch_east notch_west}} {
        set along [expr {($bottom + $top) / 2.0 / $lef_dbu}]
    } else {
        set along [expr {($left + $right) / 2.0 / $lef_dbu}]
    }
    if {abs($along - $position) > 0.0005} {
        puts "FAIL  $pin is at $position um in the pin order and at $along um in the DEF"
        exit 1
    }
    if {![dict exists $checked $edge]} {
        puts [format "%-12s %-16s %-8s %s um in the LEF and the DEF" $edge $pin $layer \
            [join [lmap value $def_box {format %.3f [expr {double($value) / $lef_dbu}]}] { }]]
    }
    dict incr checked $edge
}
close $order

set signal_pins 0
dict for {pin fields} $def_pins {
    if {[dict get $fields use] ni {POWER GROUND}} {
        incr signal_pins
    }
}
set lef_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr lef_pins
    }
}
set total [tcl::mathop::+ 0 {*}[dict values $checked]]
if {$total == 0 || $total != $signal_pins || $total != $lef_pins} {
    puts "FAIL  checked $total pins, the DEF has $signal_pins signal pins and the LEF $lef_pins"
    exit 1
}
dict for {edge pins} $checked {
    puts [format "%-12s %4d pins match" $edge $pins]
}
