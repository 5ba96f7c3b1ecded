# ============================================================================
# wiring.tcl : clock wiring held fixed through a metal-only route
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

# Holds every routed clock net and returns their names and shapes
proc hold_clock_wiring {block} {
    set held [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            dict set held [$net getName] [wire_shapes $net]
            retype_wire $net FIXED
        }
    }
    utl::info FLW 602 "[dict size $held] clock nets held as fixed wiring"
    return $held
}

# Frees the held nets again and stops if the router moved any of them
proc release_clock_wiring {block held} {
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
        utl::error FLW 603 "[llength $moved] held clock nets were rerouted, such as [lindex $moved 0]"
    }
    utl::info FLW 604 "[dict size $held] held clock nets keep their wiring"
}
