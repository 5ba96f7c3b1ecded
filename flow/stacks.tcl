# ============================================================================
# stacks.tcl : nets led round the macro stacks
# ============================================================================
# Sourced by stages that have ::block and ::dbu set.
# The macros block Metal1 to Metal4 and Metal5 runs east-west, so a net with
# pins on both sides of a stack must go round it. The global router searches
# too close to the net's box to find that detour and routes straight through
# the macros instead. A trial route finds those nets, and each is led round
# the stack through two buffers beside it.
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# The column buffers of successive nets are spread over a band of the free
# column, by the golden-ratio sequence, so that their wires do not crowd
# one column of routing cells along the macros' edge (run 006).
set ::column_band 230.0
set ::column_count 0
proc column_offset {} {
    incr ::column_count
    set fraction [expr {fmod($::column_count * 0.6180339887, 1.0)}]
    return [expr {$fraction * $::column_band}]
}

proc lead_round {net low high x {master_name sg13g2_buf_4}} {
    set buffer_master [[ord::get_db] findMaster $master_name]
    set halo 40.0
    set core [$::block getCoreArea]

    # Side of the stack clear of macros, nearest to the crossing
    # Macros side by side form one stack, so the search repeats until the
    # stack stops growing.
    set west $x
    set east $x
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$::block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {[um [$box yMax]] < $low || [um [$box yMin]] > $high} {
                continue
            }
            set box_west [expr {[um [$box xMin]] - $halo}]
            set box_east [expr {[um [$box xMax]] + $halo}]
            if {$box_west < $east && $box_east > $west && ($box_west < $west || $box_east > $east)} {
                set west [expr {min($west, $box_west)}]
                set east [expr {max($east, $box_east)}]
                set grown 1
            }
        }
    }
    set east_room [expr {$east < [um [$core xMax]]}]
    set west_room [expr {$west > [um [$core xMin]]}]
    if {$east_room && (!$west_room || $east - $x <= $x - $west)} {
        set buffer_x [expr {$east + 2.0 + [column_offset]}]
    } elseif {$west_room} {
        set buffer_x [expr {$west - 6.0 - [column_offset]}]
    } else {
        return 0
    }

    # The pins on the far side from the driver move to the buffer output.
    set middle [expr {($low + $high) / 2.0}]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
    } elseif {[llength [$net getBTerms]] > 0} {
        set driver_y [[[lindex [$net getBTerms] 0] getBBox] yMin]
    } else {
        return 0
    }
    set driver_south [expr {[um $driver_y] < $middle}]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {([um $pin_y] < $middle) != $driver_south} {
            lappend far $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ([um [[$bterm getBBox] yMin]] < $middle) != $driver_south} {
            lappend far $bterm
        }
    }
    if {[llength $far] == 0} {
        return 0
    }

    # Two buffers in the free column beside the stack, one level with the
    # driver and one level with the far pins, so that each piece of the
    # net runs straight along a channel or the column.
    set far_y 0.0
    foreach term $far {
        if {[string match *dbITerm $term]} {
            lassign [$term getAvgXY] found pin_x pin_y
        } else {
            set pin_y [[$term getBBox] yMin]
        }
        set far_y [expr {$far_y + [um $pin_y] / [llength $far]}]
    }
    set near_y [um $driver_y]
    set input $net
    foreach buffer_y [list $near_y $far_y] {
        incr ::stack_buffers
        set buffer [odb::dbInst_create $::block $buffer_master "${::stack_prefix}_buffer_$::stack_buffers"]
        set output [odb::dbNet_create $::block "${::stack_prefix}_net_$::stack_buffers"]
        $output setSigType [$net getSigType]
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {round($buffer_x * $::dbu)}] [expr {round($buffer_y * $::dbu)}]
        $buffer setPlacementStatus PLACED
        set input $output
    }
    foreach term $far {
        $term disconnect
        $term connect $output
    }
    return 1
}

# Nets with pins on both sides of a macro, one of them in its shadow. The
# router may take the L-shaped route over the macro for these as well.
proc macro_crossings {{sig_type SIGNAL}} {
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set found [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne $sig_type || [$net isSpecial]} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok pin_x pin_y
            lappend points [list [um $pin_x] [um $pin_y]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [um [$box xMin]] [um [$box yMin]]]
        }
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            set below 0
            set above 0
            set under_below 0
            set under_above 0
            foreach point $points {
                lassign $point px py
                set under [expr {$px > $x0 && $px < $x1}]
                if {$py < $y0} {
                    set below 1
                    set under_below [expr {$under_below || $under}]
                }
                if {$py > $y1} {
                    set above 1
                    set under_above [expr {$under_above || $under}]
                }
            }
            if {($under_below && $above) || ($under_above && $below)} {
                dict set found [$net getName] [list $net $y0 $y1 [expr {($x0 + $x1) / 2.0}]]
                break
            }
        }
    }
    return $found
}

proc split_crossings {file} {
    set crossings [dict create]
    set report [open $file]
    set text [read $report]
    close $report
    foreach {match sources capacity x0 y0 x1 y1} [regexp -all -inline \
            {Vertical congestion\n\tsrcs: ([^\n]*)\n\tcomment: capacity:(\d+)[^\n]*\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        if {$capacity != 0} {
            continue
        }
        # Names keep their escaped brackets, so the list is split by hand.
        foreach source [split $sources " "] {
            set name [string range $source 4 end]
            if {[dict exists $crossings $name]} {
                lassign [dict get $crossings $name] low high x
                dict set crossings $name [list [expr {min($low, $y0)}] [expr {max($high, $y1)}] $x]
            } else {
                dict set crossings $name [list $y0 $y1 [expr {($x0 + $x1) / 2.0}]]
            }
        }
    }
    dict for {name span} $crossings {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lead_round $net {*}$span
        }
    }
    return [dict size $crossings]
}


# Every net that has pins on both sides of a macro, one of them in its
# shadow, is led round the stack once. Returns the number of nets led.
proc lead_all_crossings {{sig_type SIGNAL} {master_name sg13g2_buf_4}} {
    set led 0
    dict for {name crossing} [macro_crossings $sig_type] {
        incr led [lead_round {*}$crossing $master_name]
    }
    return $led
}

# Each stage names its buffers with a prefix of its own.
set ::stack_buffers 0
if {![info exists ::stack_prefix]} {
    set ::stack_prefix stack
}
