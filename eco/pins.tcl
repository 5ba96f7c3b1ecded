# ============================================================================
# pins.tcl : small-wheel pins onto the notch's east-facing edge
# ============================================================================

# Base order from the concave corner outwards
proc small_wheel_pin_order {} {
    set names {}
    for {set bit 0} {$bit <= 335} {incr bit} {
        lappend names "sw_frame\[$bit\]"
    }
    lappend names sw_strobe
    for {set bit 0} {$bit <= 11} {incr bit} {
        lappend names "sw_bcid\[$bit\]"
    }
    return $names
}

# The concave corner is the one die vertex inside the bounding box.
proc notch_corner {block} {
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
            return [list [$point x] [$point y]]
        }
    }
    utl::error FLW 201 "no notch in the die outline"
}

# Metal3 runs across a vertical edge. The pins sit on every second Metal3
# track, so that each keeps a free track beside it for its via and turn.
set small_wheel_layer Metal3
set small_wheel_pitch 0.84
set small_wheel_track 0.42

proc move_small_wheel_pins {block} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [notch_corner $block] corner_x corner_y
    set edge_x [expr {$corner_x / double($dbu)}]
    set first [expr {ceil(($corner_y / double($dbu) + 2.0) / $::small_wheel_track) * $::small_wheel_track}]
    set top [expr {[[$block getDieArea] yMax] / double($dbu) - 2.0}]
    set names [small_wheel_pin_order]
    set last [expr {$first + ([llength $names] - 1) * $::small_wheel_pitch}]
    if {$last > $top} {
        utl::error FLW 202 "[llength $names] pins reach y $last um, above the edge's end at $top um"
    }
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 203 "no pin $name"
        }
        set y [expr {$first + $index * $::small_wheel_pitch}]
        # place_pin centres the shape, so it stands half its length inside
        place_pin -pin_name $name -layer $::small_wheel_layer -location [list [expr {$edge_x - 0.5}] $y] \
            -pin_size {1.0 0.2} -placed_status
        incr index
    }
    utl::info FLW 204 [format "%d small-wheel pins on the east-facing edge at x %.2f um, y %.2f to %.2f um" \
        [llength $names] $edge_x $first $last]
}

# The cells that a small-wheel pin pulls are the buffers and delay cells
# from the pin up to the first register or gate. The nets between them, and
# the antenna diodes on those nets, belong to the same tree.
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf_|dlygate|dlyb)} [$master getName]]
}

proc small_wheel_trees {block} {
    set nets {}
    set insts {}
    foreach name [small_wheel_pin_order] {
        set pending [list [[$block findBTerm $name] getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![is_repeater [$inst getMaster]] || [$inst getName] in $insts} {
                    continue
                }
                lappend insts [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $nets $insts]
}
