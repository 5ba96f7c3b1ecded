# ============================================================================
# scope.tcl : what an ECO round may touch, and what it changed
# ============================================================================

# Name, place and master of every cell
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Cells added, moved or resized since the snapshot
proc changed_cells {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
                || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Antenna diodes at the far loads of the small-wheel trees. The input
# buffers stand at the new pins, so each drives the whole way back to its
# register: on the signed-off base (run 018) 88 of these nets came out of
# routing over the antenna ratio (cumulative Metal3 ratios near 207
# against 200), 81 of them among the 266 whose farthest load lies more
# than 300 um from the driver. Diodes that the repair adds to routed wires
# left the router with about 100 violations after eleven passes, and
# repeaters halfway along the wires overflowed global routing in the
# corridor below the notch (GRT-0232). So each load pin more than min_um
# from its driver gets an sg13g2_antennanp beside it before the round
# routes; the legalizer places it with the new cells. The move stage does
# this for the trees, and each repair round for the nets of the cells it
# changed, which it routes again. A load with a diode of its own net
# within 20 um (one from the base's antenna repair or an earlier round)
# gets none. Only signal nets with a driving cell get diodes. Returns the
# new cells' names.
proc insert_load_diodes {block nets min_um prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$min_um * $dbu}]
    set near [expr {20 * $dbu}]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 226 "no master sg13g2_antennanp"
    }
    set added {}
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver "NULL"
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getInst] getMaster] eq $master} {
                lappend diodes [[$iterm getInst] getLocation]
            }
        }
        # A pin's own net ends at its input buffer beside the pin.
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [$inst getMaster] eq $master} {
                continue
            }
            lassign [$load getAvgXY] found lx ly
            if {abs($lx - $dx) + abs($ly - $dy) <= $limit} {
                continue
            }
            # A load that a diode of its net already stands beside keeps it.
            lassign [$inst getLocation] x y
            set covered 0
            foreach place $diodes {
                if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $near} {
                    set covered 1
                }
            }
            if {$covered} {
                continue
            }
            set diode [odb::dbInst_create $block $master ${prefix}_diode_[expr {[llength $added] + 1}]]
            $diode setLocation [expr {$x - [$master getWidth]}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            lappend diodes [list $x $y]
            lappend added [$diode getName]
        }
    }
    utl::info FLW 227 "$prefix: [llength $added] antenna diodes at loads more than $min_um um from their driver"
    return $added
}

# The signal nets of the given cells
proc nets_of_cells {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Legalizes the given cells with every other cell locked in place.
proc legalize_unlocked {block movable} {
    set free [dict create]
    foreach inst $movable {
        dict set free [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

proc legalize_changed {block before} {
    legalize_unlocked $block [changed_cells $block $before]
}

# Repair may size, buffer and move only inside the small-wheel trees.
proc freeze_outside {block nets insts} {
    set open [dict create]
    foreach net $nets {
        dict set open [$net getName] 1
    }
    foreach name $insts {
        dict set open $name 1
    }
    set frozen 0
    foreach inst [$block getInsts] {
        if {![dict exists $open [$inst getName]]} {
            $inst setDoNotTouch 1
            incr frozen
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $open [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    utl::info FLW 220 "[llength $insts] cells and [llength $nets] nets open to repair, $frozen cells frozen"
}

# Setup paths outside the small-wheel trees that miss after the ECO's
# routing, or come within the rounds' setup floor of missing. Their own
# wires keep their shapes, but the moved nets' new wires run beside them
# and add coupling capacitance: on a trial base a sector A path through
# the corridor below the notch went from +0.002 to -0.533 ns, its 473 um
# net from a nor4 unchanged. A round opens the combinational cells and the
# data nets of each such path to sizing and buffering; its registers, the
# macros and the clock tree stay closed. Paths between zero and the floor
# open too: in run 019 the ECO's worst path (u_align.segment_q[49] to
# u_match_a.pass_q[73]) stayed at +0.007 ns, a base path that the rounds
# opened only once it missed while they counted setup as repaired from
# +0.010 ns. Returns the cells' names and the nets, as small_wheel_trees
# does.
proc slowed_base_paths {in_tree floor} {
    set insts [dict create]
    set nets [dict create]
    set ends 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $floor] {
        # The path's pins run from the endpoint back to the clock source:
        # the data part ends at the launching register's clock pin.
        set data {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} {
                break
            }
            lappend data $pin
        }
        set db_nets {}
        foreach pin $data {
            if {[$pin net] ne "NULL"} {
                lappend db_nets [sta::sta_to_db_net [$pin net]]
            }
        }
        set in_a_tree 0
        foreach net $db_nets {
            if {[dict exists $in_tree [$net getName]]} {
                set in_a_tree 1
            }
        }
        if {$in_a_tree} {
            continue
        }
        incr ends
        foreach net $db_nets {
            dict set nets [$net getName] $net
        }
        # Neither the endpoint's cell (first pin) nor the launching one
        # (last pin) opens.
        foreach pin [lrange $data 1 end-1] {
            if {![$pin is_top_level_port]} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                dict set insts [$inst getName] 1
            }
        }
    }
    utl::info FLW 225 "$ends setup endpoints outside the small-wheel trees below +$floor ns: [dict size $insts] cells and [dict size $nets] nets on their paths open to repair"
    return [list [dict values $nets] [dict keys $insts]]
}

# The combinational cells that an open net drives, besides those on the
# paths. A buffer that the repair puts on an open net takes some of its
# loads, and it cannot reconnect a frozen one: in run 018's third round
# the repair's buffering failed on every base path (RSZ-0075) and sizing
# alone left -0.107 ns. These side loads open as well; registers, macros,
# clock gates and clock buffers stay closed.
proc side_loads {nets} {
    set insts [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            set clocked 0
            foreach pin [$inst getITerms] {
                set pin_net [$pin getNet]
                if {$pin_net ne "NULL" && [$pin_net getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
            if {!$clocked} {
                dict set insts [$inst getName] 1
            }
        }
    }
    return [dict keys $insts]
}

# The spare cells and their tie nets stay frozen, as the base left them
proc thaw {block} {
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    foreach net [$block getNets] {
        if {![string match spare_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}

# Drops the wires of every net on a changed cell, and in the round that
# moves the pins those of the small-wheel pins' nets, so that the
# incremental routers route them again. Later rounds leave the pins' nets
# as routed: routed again in every round, 349 unchanged nets took new
# wires beside the base's (trial, 361 nets for 8 changed cells).
proc unroute_changed {block before pins_moved} {
    set changed [changed_cells $block $before]
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    if {$pins_moved} {
        foreach name [small_wheel_pin_order] {
            set net [[$block findBTerm $name] getNet]
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list [llength $changed] [dict size $nets]]
}

# The corridor between the west column's halo and the notch is the west
# half's only north-south passage, and every small-wheel net crosses it
# below the notch. There the base's wires take 714 of the 1,258 Metal2 and
# Metal4 tracks (253 and 461), while the base's adjustments leave 880 to
# global routing: the moved nets overflowed it by 1,693 and were sent
# through the notch. A region adjustment only lowers capacity further, so
# the ECO's rounds route with less left free on Metal2 and none on Metal4,
# which leaves 418 tracks for the 349 nets. At 0.25 on Metal2 and 0.5 on
# Metal3 the moved nets still overflowed by 253.
proc set_eco_routing_capacity {} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment {0.20 0.40 0.0 0.10} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
    set_notch_column_capacity
    utl::info FLW 222 "ECO global routing adjustments: Metal2 0.20, Metal3 0.40, Metal4 0.0, Metal5 0.10"
}

# The gcells are 7.2 um from the die's origin, so the gcell column that
# holds the notch's east-facing edge (x 1123.68 um) starts 0.48 um west
# of it, and its gcell above the corner is free over that strip alone,
# which holds no Metal2 or Metal4 track beside the notch. The notch's
# obstruction leaves that gcell's vertical edge to the row below with
# capacity: on the bases of runs 021 and 023 the global router guided
# 14 to 20 moved nets down through it, and the detailed router was left
# with most of its violations at the corner. A region adjustment of 1.0 removes
# the Metal2 and Metal4 capacity of every gcell east of the column west
# of the edge, from the row below the corner upwards. The router keeps a
# region's first gcell column and row as they are at 1.0, so the region
# starts one gcell west and one below: the edge's own gcell column, where
# the pins stand, keeps its capacity. The gcells are read from the
# database's global routing grid.
proc set_notch_column_capacity {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 228 "no global routing grid in the database"
    }
    lassign [notch_corner $block] corner_x corner_y
    set columns {}
    foreach x [$grid getGridX] {
        if {$x <= $corner_x} {
            lappend columns $x
        }
    }
    set rows {}
    foreach y [$grid getGridY] {
        if {$y < $corner_y} {
            lappend rows $y
        }
    }
    if {[llength $columns] < 2 || [llength $rows] < 2} {
        utl::error FLW 234 "no gcell west of and below the notch's corner"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set region [list [expr {([lindex $columns end-1] + 1) / double($dbu)}] \
        [expr {([lindex $rows end-1] + 1) / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    foreach layer {Metal2 Metal4} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    utl::info FLW 229 [format "Metal2 and Metal4 global routing capacity removed from the gcells east of x %.2f um, from y %.2f um up" \
        [expr {[lindex $columns end] / double($dbu)}] [expr {[lindex $rows end] / double($dbu)}]]
}

# Routes again every net that the round changed. Global routing was
# started incrementally before the round's edits.
proc route_changed {block before stage {pins_moved 0}} {
    lassign [unroute_changed $block $before $pins_moved] changed rerouted
    utl::info FLW 212 "$changed cells added, moved or resized; $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $::reports/eco_${stage}_congestion.rpt
    detail_route_eco $stage
}

# Detailed routing of an ECO round, with the base's pass limit of 64. On
# the signed-off base (run 017) the moved nets were left with 2 shorts
# beside the notch's corner at a limit of sixteen passes, down from 27 in
# the three passes before; the router stops by itself once it is clean.
proc detail_route_eco {stage} {
    detailed_route -output_drc $::reports/eco_${stage}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
    require_clean_routing $stage
}

# The stage stops when the detailed router leaves violations.
proc require_clean_routing {stage} {
    set report $::reports/eco_${stage}_drc.rpt
    if {![file exists $report]} {
        utl::error FLW 223 "no router report $report"
    }
    set file [open $report r]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$markers > 0} {
        utl::error FLW 224 "$markers routing violations remain after detailed routing ($report)"
    }
}
