# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Every failed rule is listed before the script exits with 1.
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc pass {message} {
    puts "pass  $message"
}

foreach name {FLOORPLAN_DB CHECK_DB UTILIZATION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
# The small-wheel pins sit on the notch's north-facing edge in the base and
# on its east-facing edge after the ECO.
set pin_plan base
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    set pin_plan $::env(PIN_PLAN)
}
if {$pin_plan ni {base eco}} {
    puts "FAIL  PIN_PLAN is $pin_plan, not base or eco"
    exit 1
}
foreach file [list $::env(FLOORPLAN_DB) $::env(CHECK_DB)] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

# Corners of an outline, without the closing repeat of the first one.
proc polygon_points {polygon} {
    set points {}
    set vector [$polygon getPoints]
    for {set index 0} {$index < [$vector size]} {incr index} {
        set point [$vector get $index]
        set corner [list [um [$point x]] [um [$point y]]]
        if {$corner ne [lindex $points end] && $corner ne [lindex $points 0]} {
            lappend points $corner
        }
    }
    return $points
}

# Shapes of a pin, layer and box in um, in a fixed order
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
                [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return [lsort $shapes]
}

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The core polygon that odb returns follows the rows around the macros, so
# the L is taken from the die outline and the core margins.
set die_points [polygon_points [$block getDieAreaPolygon]]
set core [$block getCoreArea]
set margin_x [um [$core xMin]]
set margin_y [um [$core yMin]]
set notch_x 0.0
set notch_y 0.0
set die_x1 0.0
set die_y1 0.0
foreach point $die_points {
    set die_x1 [expr {max($die_x1, [lindex $point 0])}]
    set die_y1 [expr {max($die_y1, [lindex $point 1])}]
}
foreach point $die_points {
    lassign $point x y
    if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} {
        set notch_x [expr {$die_x1 - $x}]
        set notch_y [expr {$die_y1 - $y}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $notch_x * $notch_y}]
set utilization [expr {$area / $core_area}]
set target $::env(UTILIZATION)
if {abs($utilization - $target) > 0.015} {
    fail [format "utilization at floorplan %.1f%%, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
} else {
    pass [format "utilization at floorplan %.1f%%" [expr {100 * $utilization}]]
}
set ratio [expr {[um [$core dx]] / [um [$core dy]]}]
set share [expr {$notch_x * $notch_y / ($die_x1 * $die_y1)}]
if {[llength $die_points] != 6 || $notch_x == 0.0} {
    fail "die outline has [llength $die_points] corners, an L needs 6"
} elseif {abs($ratio - 1.2) > 0.05 || abs($share - 0.25) > 0.05} {
    fail [format "L outline off target: width/height %.2f, notch %.0f%% of the box" $ratio [expr {100 * $share}]]
} else {
    pass [format "L outline, width/height %.2f, notch %.0f%% of the box" $ratio [expr {100 * $share}]]
}

# Pin positions as the floorplan placed them
set floorplan_pins [dict create]
foreach bterm [$block getBTerms] {
    dict set floorplan_pins [$bterm getName] [pin_shapes $bterm]
}
odb::dbDatabase_destroy $floorplan

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die_points [polygon_points [$block getDieAreaPolygon]]

# Landmarks of the L: the concave corner and the die's edges.
set die_x1 0.0
set die_y1 0.0
foreach point $die_points {
    set die_x1 [expr {max($die_x1, [lindex $point 0])}]
    set die_y1 [expr {max($die_y1, [lindex $point 1])}]
}
set corner {}
foreach point $die_points {
    lassign $point x y
    if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} {
        set corner $point
    }
}
if {$corner eq ""} {
    fail "die outline has no concave corner"
    set corner [list $die_x1 $die_y1]
}
lassign $corner corner_x corner_y

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, eight are needed"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        fail "$name is $orient, only R0 and MX are allowed"
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax] \
            || ([um [$box xMax]] > $corner_x && [um [$box yMax]] > $corner_y)} {
        fail "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < 40.0 || [um [$halo yMin]] < 40.0 \
            || [um [$halo xMax]] < 40.0 || [um [$halo yMax]] < 40.0} {
        fail "$name has no 40 um halo"
    }
    if {[um [$box xMax]] > $corner_x - 100.0 && [um [$box yMax]] > $corner_y} {
        fail "$name is within 100 um of the notch's east-facing edge"
    }
    foreach other $macros {
        if {$other ne $inst && [[$other getBBox] xMin] < [$box xMax] && [[$other getBBox] xMax] > [$box xMin] \
                && [[$other getBBox] yMin] < [$box yMax] && [[$other getBBox] yMax] > [$box yMin]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
pass "macros checked: [llength $macros]"

# No row may reach into a halo.
set row_hits 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set reach [expr {round(39.9 * [$block getDbUnitsPerMicron])}]
        if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach \
                && [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
            incr row_hits
        }
    }
}
if {$row_hits > 0} {
    fail "$row_hits rows reach into a macro halo"
} else {
    pass "rows keep out of every halo"
}

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr soft
    }
}
if {$soft == 0} {
    fail "no partial placement blockage over the corridor"
} else {
    pass "corridor density cap present"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$x0 <= 0.0} { return west }
    if {$y0 <= 0.0} { return south }
    if {abs($y1 - $::corner_y) < 0.01 && $x0 >= $::corner_x} { return notch_north }
    if {abs($x1 - $::corner_x) < 0.01 && $y0 >= $::corner_y} { return notch_east }
    if {$x1 >= $::die_x1} { return east }
    return north
}

# Metal2 crosses the horizontal edges and Metal3 the vertical ones.
set side_layers {west Metal3 south Metal2 notch_north Metal2 notch_east Metal3}
set small_wheel_side [dict get {base notch_north eco notch_east} $pin_plan]

set misplaced [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        bw_*    { set side west }
        sw_*    { set side $small_wheel_side }
        default { set side south }
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        dict lappend misplaced "not placed" $name
        continue
    }
    if {[pin_side $bterm] ne $side} {
        dict lappend misplaced "on the [pin_side $bterm] edge, planned $side" $name
    }
    set layer [dict get $side_layers $side]
    foreach shape [pin_shapes $bterm] {
        if {[lindex $shape 0] ne $layer} {
            dict lappend misplaced "on [lindex $shape 0], planned $layer for the $side edge" $name
            break
        }
    }
    if {$pin_plan eq "eco" && [string match sw_* $name]} {
        continue
    }
    if {![dict exists $floorplan_pins $name]} {
        dict lappend misplaced "missing from the floorplan" $name
    } elseif {[pin_shapes $bterm] ne [dict get $floorplan_pins $name]} {
        dict lappend misplaced "moved from where the floorplan placed them" $name
    }
}
dict for {problem names} $misplaced {
    fail "[llength $names] pins $problem, such as [lindex $names 0]"
}
if {[dict size $misplaced] == 0} {
    pass "pin sides, layers and positions as planned, small-wheel pins on the $small_wheel_side edge"
}

# Small-wheel pins run away from the concave corner in bus order, frame
# first, then strobe and crossing number. Pins off the planned edge are
# counted above and left out here.
set small_wheel_names {}
for {set bit 0} {$bit <= 335} {incr bit} {
    lappend small_wheel_names "sw_frame\[$bit\]"
}
lappend small_wheel_names sw_strobe
for {set bit 0} {$bit <= 11} {incr bit} {
    lappend small_wheel_names "sw_bcid\[$bit\]"
}
set missing {}
set disordered {}
set ordered 0
set previous -1.0
foreach name $small_wheel_names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing $name
        continue
    }
    if {[pin_side $bterm] ne $small_wheel_side} {
        continue
    }
    incr ordered
    set box [$bterm getBBox]
    if {$small_wheel_side eq "notch_north"} {
        set distance [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0 - $corner_x}]
    } else {
        set distance [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0 - $corner_y}]
    }
    if {$distance <= $previous} {
        lappend disordered $name
    }
    set previous $distance
}
if {[llength $missing] > 0} {
    fail "[llength $missing] small-wheel pins missing or unplaced, such as [lindex $missing 0]"
}
if {[llength $disordered] > 0} {
    fail "[llength $disordered] small-wheel pins out of bus order from the corner, such as [lindex $disordered 0]"
}
if {$ordered == [llength $small_wheel_names] && [llength $disordered] == 0} {
    pass "$ordered small-wheel pins in bus order from the concave corner"
}

# Each sector's candidates enter at the mouth of its channel, between the
# window macros of that sector.
foreach {sector low high} {a 0 71 b 72 143} {
    set macro_y {}
    foreach inst $macros {
        if {[string match *win_$sector* [$inst getName]]} {
            lappend macro_y [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]
        }
    }
    set macro_y [lsort -real $macro_y]
    if {[llength $macro_y] != 4} {
        fail "window macros of sector $sector not found by name"
        continue
    }
    set mouth_low  [lindex $macro_y 1]
    set mouth_high [lindex $macro_y 2]
    set outside 0
    for {set bit $low} {$bit <= $high} {incr bit} {
        set bterm [$block findBTerm "bw_frame\[$bit\]"]
        if {$bterm eq "NULL"} {
            incr outside
            continue
        }
        set y [um [[$bterm getBBox] yMin]]
        if {$y < $mouth_low || $y > $mouth_high} {
            incr outside
        }
    }
    if {$outside > 0} {
        fail "$outside sector $sector candidate pins outside the mouth of channel $sector"
    } else {
        pass "sector $sector candidate pins at the mouth of channel $sector"
    }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
if {$top_metal2 > 0} {
    fail "$top_metal2 supply shapes on TopMetal2"
} else {
    pass "TopMetal2 unused"
}

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set pin_layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    if {[lsort -unique $pin_layers] ne "TopMetal1"} {
        fail "$supply pins are on [lsort -unique $pin_layers], planned TopMetal1"
    } else {
        pass "$supply pins on TopMetal1"
    }
}

if {![info exists ::env(MAX_ROUTING_LAYER)] || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "flow setting MAX_ROUTING_LAYER is not Metal5"
} else {
    pass "signal routing ends at Metal5"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
        incr flops
        if {![string match sg13g2_sdf* $master]} {
            lappend plain [$inst getName]
        }
    }
}
if {$flops == 0} {
    fail "no flip-flops"
} elseif {[llength $plain] > 0} {
    fail "[llength $plain] flip-flops without scan, such as [lindex $plain 0]"
} else {
    pass "all $flops flip-flops are scan flip-flops"
}
foreach port {scan_en test_mode scan_in[0] scan_out[0]} {
    if {[$block findBTerm $port] eq "NULL"} {
        fail "scan port $port is missing"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: all rules pass"
