# ============================================================================
# global_place.tcl : global placement
# ============================================================================
source [file dirname [info script]]/common.tcl

load_stage 2_3_pdn.odb 2_3_pdn.sdc

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Timing-driven placement works here while the scan inputs are still open.
# Once chains are stitched it must be tried again, since it failed with scan
# on this kit before.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven \
    -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Sector A's match array north of the notch corner
# ----------------------------------------------------------------------------
# The placer splits sector A's match array across the corridor below the
# notch: the comparators sit north with the window words, and the pass
# registers and best-segment logic south beside the rank. The cut then
# carries the pass bits as well as the segments, about 160 more wires
# through the corridor than the segments and the 24 outputs, and the
# pin-move revision must bring all 349 small-wheel nets through the same
# corridor. Every cell of the match array and window capture of sector A that
# lies south of the corner, and every placement buffer that drives only
# such cells, goes north into channel A, to the mean place of its neighbours
# there, nearest first, so that only the segments and the outputs cross and
# the corridor beside the lower west macro keeps its tracks for wires.
# Legalization spreads them in stage 3_4.
proc notch_corner {} {
    set block [ord::get_db_block]
    set top -1
    foreach row [$block getRows] {
        set top [expr {max($top, [[$row getBBox] yMax])}]
    }
    set corner_x 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] == $top} {
            set corner_x [expr {max($corner_x, [$box xMax])}]
        }
    }
    set corner_y 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $corner_x} {
            set corner_y [expr {max($corner_y, [$box yMax])}]
        }
    }
    return [list $corner_x $corner_y]
}

proc sector_a_cell {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE" && [regexp {^u_(match|window)_a\.} [$inst getName]]}]
}

proc pull_sector_a_north {} {
    set block [ord::get_db_block]
    lassign [notch_corner] cx cy
    set x_low [[$block getCoreArea] xMin]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    # Channel A begins at the lowest row north of the corner that reaches
    # into the west column. The strip of corridor between the corner and
    # channel A is left to the wires that cross it.
    set channel_y [[$block getCoreArea] yMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $cy && [$box xMin] < $cx / 2} {
            set channel_y [expr {min($channel_y, [$box yMin])}]
        }
    }

    set south {}
    set member [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {$y < $cy && [sector_a_cell $inst]} {
            lappend south $inst
            dict set member $inst 0
        }
    }
    # Placement buffers whose loads are all sector A cells north or already
    # chosen follow them (buffer trees, so repeated until none is added).
    for {set round 0} {$round < 10} {incr round} {
        set added 0
        foreach inst [$block getInsts] {
            if {[dict exists $member $inst] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            if {![regexp {buf|inv} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$y >= $cy} {
                continue
            }
            set all 1
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                    set all 0
                    break
                }
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        continue
                    }
                    set load [$other getInst]
                    incr loads
                    if {[dict exists $member $load]} {
                        continue
                    }
                    lassign [$load getLocation] ox oy
                    if {$oy < $cy || ![sector_a_cell $load]} {
                        set all 0
                        break
                    }
                }
                if {!$all} {
                    break
                }
            }
            if {$all && $loads > 0} {
                lappend south $inst
                dict set member $inst 0
                incr added
            }
        }
        if {$added == 0} {
            break
        }
    }

    for {set pass 0} {$pass < 10} {incr pass} {
        set placed 0
        foreach inst $south {
            if {[dict get $member $inst]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set o [$other getInst]
                    if {$o eq $inst || ([dict exists $member $o] && ![dict get $member $o])} {
                        continue
                    }
                    lassign [$o getLocation] ox oy
                    if {$oy < $cy} {
                        continue
                    }
                    set sum_x [expr {$sum_x + $ox}]
                    set sum_y [expr {$sum_y + $oy}]
                    incr count
                }
            }
            if {$count == 0} {
                continue
            }
            set x [expr {min(max($sum_x / $count, $x_low), $cx - $margin)}]
            set y [expr {max($sum_y / $count, $channel_y + $margin)}]
            $inst setLocation $x $y
            dict set member $inst 1
            incr placed
        }
        if {$placed == 0} {
            break
        }
    }
    set alone 0
    foreach inst $south {
        if {![dict get $member $inst]} {
            $inst setLocation [expr {$cx - 4 * $margin}] [expr {$channel_y + 2 * $margin}]
            incr alone
        }
    }
    utl::info FLW 236 "[llength $south] cells of sector A pulled into channel A\
        ($alone without a neighbour there)"
    spread_pulled $south $cx $channel_y
}

# The mean places bunch the pulled cells at the foot of channel A: run 016
# read 40 um bins up to 107% of their area there, and its detailed routing
# needed 20 passes. A pulled cell of a 20 um bin that holds more than 75% of
# its row area moves to the nearest bin within 60 um that has room, by the
# offset between the two bins, so that the cells keep their order. (A reach
# of 400 um drew long wires and cost 0.5 ns of setup at global routing.)
proc spread_pulled {pulled corner_x channel_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {20 * $dbu}]
    set fill 0.75
    set reach 3
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set columns [expr {([$core xMax] - $x0) / $step + 1}]
    set room [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $channel_y || [$box xMin] >= $corner_x} {
            continue
        }
        set by [expr {([$box yMin] - $y0) / $step}]
        set height [$box dy]
        set right [expr {min([$box xMax], $corner_x)}]
        for {set bx [expr {([$box xMin] - $x0) / $step}]} {$bx < $columns} {incr bx} {
            set low [expr {max([$box xMin], $x0 + $bx * $step)}]
            set high [expr {min($right, $x0 + ($bx + 1) * $step)}]
            if {$high <= $low} {
                break
            }
            dict incr room "$bx $by" [expr {round($fill * ($high - $low) * double($height) / 1e6)}]
        }
    }
    set used [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        dict incr used "[expr {($x - $x0) / $step}] [expr {($y - $y0) / $step}]" \
            [expr {round([$master getWidth] * double([$master getHeight]) / 1e6)}]
    }
    foreach inst $pulled {
        lassign [$inst getLocation] x y
        dict lappend members "[expr {($x - $x0) / $step}] [expr {($y - $y0) / $step}]" $inst
    }
    set moved 0
    dict for {key insts} $members {
        set cap [expr {[dict exists $room $key] ? [dict get $room $key] : 0}]
        set load [dict get $used $key]
        lassign $key bx by
        foreach inst $insts {
            if {$load <= $cap} {
                break
            }
            set master [$inst getMaster]
            set area [expr {round([$master getWidth] * double([$master getHeight]) / 1e6)}]
            set target ""
            for {set radius 1} {$radius <= $reach && $target eq ""} {incr radius} {
                for {set dx -$radius} {$dx <= $radius && $target eq ""} {incr dx} {
                    set left [expr {$radius - abs($dx)}]
                    foreach dy [lsort -unique [list $left -$left]] {
                        set other "[expr {$bx + $dx}] [expr {$by + $dy}]"
                        if {![dict exists $room $other]} {
                            continue
                        }
                        set other_load [expr {[dict exists $used $other] ? [dict get $used $other] : 0}]
                        if {$other_load + $area <= [dict get $room $other]} {
                            set target $other
                            break
                        }
                    }
                }
            }
            if {$target eq ""} {
                continue
            }
            lassign $target tx ty
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + ($tx - $bx) * $step}] [expr {$y + ($ty - $by) * $step}]
            dict incr used $target $area
            set load [expr {$load - $area}]
            dict set used $key $load
            incr moved
        }
    }
    utl::info FLW 237 "$moved pulled cells spread to bins of 20 um with room within $reach bins"
}

# pull_sector_a_north (trial without the pull)

estimate_parasitics -placement

# Every endpoint must be timed by some constraint. The scan inputs of the
# flip-flops are the one exception until the chains are stitched in 3_2.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set scan_pins 0
set others {}
foreach line [split $messages "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> pin]} {
        continue
    }
    if {[regexp {/(SCD|SCE)$} $pin]} {
        incr scan_pins
    } else {
        lappend others $pin
    }
}
utl::info FLW 33 "$scan_pins scan inputs wait for chain stitching"
if {[llength $others] > 0} {
    utl::error FLW 32 "[llength $others] unconstrained endpoints, such as [lindex $others 0]"
}

report_stage 3_1_global_place
save_stage 3_1_global_place
