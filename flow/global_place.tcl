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
}

pull_sector_a_north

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
