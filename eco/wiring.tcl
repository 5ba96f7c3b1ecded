# ============================================================================
# wiring.tcl : held wiring and stages of the metal-only changes
# ============================================================================
# The detailed router reworks any net in a window with violations, clock
# trunks included (20 clock nets in run 024's slot-order change, one of
# them 45 ohm shorter on the latest sink's path). A net whose wire paths
# are of type FIXED is left as it is, so every clock net's paths are
# re-encoded as FIXED ahead of the route and as ROUTED after it.

# Wire opcodes of odb's decoder
array set ::wire_opcode {
    path 0 junction 1 short 2 vwire 3 point 4 point_ext 5 via 6 tech_via 7
    rect 8 iterm 9 bterm 10 rule 11 end 12
}

# The path operations of a net's wire, in order
proc wire_operations {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set operations {}
    while {[set opcode [$decoder next]] != $::wire_opcode(end)} {
        switch -- $opcode {
            0 { lappend operations [list path [$decoder getLayer]] }
            1 { lappend operations [list junction [$decoder getJunctionValue] [$decoder getLayer]] }
            2 { lappend operations [list short [$decoder getJunctionValue] [$decoder getLayer]] }
            3 { lappend operations [list vwire [$decoder getJunctionValue] [$decoder getLayer]] }
            4 { lappend operations [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend operations [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend operations [list via [$decoder getJunctionId] [$decoder getVia]] }
            7 { lappend operations [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
            8 {
                # The decoder's getRect has no Tcl binding, so the offsets
                # are read from the wire's data at the operation's index.
                set index [$decoder getJunctionId]
                lappend operations [list rect {*}[lmap offset {0 1 2 3} {
                    $wire getData [expr {$index + $offset}]}]]
            }
            9 { lappend operations [list iterm [$decoder getITerm]] }
            10 { lappend operations [list bterm [$decoder getBTerm]] }
            11 { lappend operations [list rule [$decoder getRule]] }
            default { utl::error FLW 601 "wire opcode $opcode not handled" }
        }
    }
    return $operations
}

# Writes a net's wire again with every path of the given type
proc retype_wire {net type} {
    set wire [$net getWire]
    set operations [wire_operations $wire]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set operation [lindex $operations $index]
        set rest [lrange $operation 1 end]
        set rule ""
        set next [lindex $operations [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
            set rule [lindex $next 1]
        }
        switch -- [lindex $operation 0] {
            path {
                $encoder newPath [lindex $rest 0] $type {*}[expr {$rule eq "" ? "" : $rule}]
            }
            junction {
                $encoder newPath [dict get $junctions [lindex $rest 0]] $type \
                    {*}[expr {$rule eq "" ? "" : $rule}]
            }
            short {
                $encoder newPathShort [dict get $junctions [lindex $rest 0]] [lindex $rest 1] $type
            }
            vwire {
                $encoder newPathVirtualWire [dict get $junctions [lindex $rest 0]] [lindex $rest 1] $type
            }
            point {
                dict set junctions [lindex $rest 0] [$encoder addPoint {*}[lrange $rest 1 2]]
            }
            point_ext {
                dict set junctions [lindex $rest 0] [$encoder addPoint {*}[lrange $rest 1 3]]
            }
            via {
                dict set junctions [lindex $rest 0] [$encoder addVia [lindex $rest 1]]
            }
            tech_via {
                dict set junctions [lindex $rest 0] [$encoder addTechVia [lindex $rest 1]]
            }
            rect { $encoder addRect {*}$rest }
            iterm { $encoder addITerm [lindex $rest 0] }
            bterm { $encoder addBTerm [lindex $rest 0] }
            rule {}
        }
    }
    $encoder end
}

# Shapes of a net's wire, for comparison before and after
proc wire_shapes {net} {
    set shapes {}
    set layer ""
    foreach operation [wire_operations [$net getWire]] {
        switch -- [lindex $operation 0] {
            path - junction { set layer [[lindex $operation end] getName] }
            short - vwire { set layer [[lindex $operation end] getName] }
            point - point_ext { lappend shapes [list $layer {*}[lrange $operation 2 end]] }
            via - tech_via { lappend shapes [[lindex $operation 2] getName] }
            rect { lappend shapes [list $layer {*}[lrange $operation 1 end]] }
        }
    }
    return [lsort $shapes]
}

# Holds the wiring of the given nets and returns their names and shapes
proc hold_wiring {nets} {
    set held [dict create]
    foreach net $nets {
        dict set held [$net getName] [wire_shapes $net]
        retype_wire $net FIXED
    }
    return $held
}

# Every routed clock net
proc hold_clock_wiring {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    set held [hold_wiring $nets]
    utl::info FLW 602 "[dict size $held] clock nets held as fixed wiring"
    return $held
}

# Frees the held nets again and stops if the router moved any of them
proc release_held_wiring {block held} {
    set moved {}
    dict for {name shapes} $held {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend moved $name
            continue
        }
        retype_wire $net ROUTED
        if {[wire_shapes $net] ne $shapes} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        utl::error FLW 603 "[llength $moved] held nets were rerouted, such as [lindex $moved 0]"
    }
    utl::info FLW 604 "[dict size $held] held nets keep their wiring"
}

# ----------------------------------------------------------------------------
# Metal-only stages
# ----------------------------------------------------------------------------
# Detailed routing with the held nets fixed. Antennas are repaired with
# jumpers only, since a diode is a cell, and no cell may change.
proc route_metal_only {block stage held} {
    set before [cell_snapshot $block]
    detail_route_eco $stage
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $::reports/${stage}_antennas_$round.txt]
        utl::info FLW 411 "antenna round $round: $violations nets over the ratio"
        if {$violations == 0} {
            break
        }
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -jumper_only
        detail_route_eco $stage
    }
    if {$violations > 0} {
        utl::error FLW 412 "$violations nets over the antenna ratio after three rounds of jumpers"
    }
    release_held_wiring $block $held
    if {[llength [changed_cells $block $before]] > 0 || [llength [$block getInsts]] != [dict size $before]} {
        utl::error FLW 413 "routing added, removed, moved or resized cells"
    }
}

# Final database, netlist, extraction and timing of a metal-only change.
# No filler is placed, unlike the pin-move ECO's last stage: every cell,
# fill too, stays where the start database has it.
proc final_metal_only {} {
    set ::clock_tree_built 1
    load_routed_stage 2_route.odb $::flow_sdc
    check_placement -verbose
    global_connect

    save_stage 6_final
    write_def $::build/6_final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
        $::build/6_final.v

    read_extracted 6_final
    report_stage 6_final {slow typ fast}

    utl::redirectFileBegin $::reports/6_final_clock_latency.txt
    foreach corner {slow fast} {
        puts "Corner $corner"
        report_clock_latency -scenes $corner -digits 3
    }
    utl::redirectFileEnd
}
