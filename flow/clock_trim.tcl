# ============================================================================
# clock_trim.tcl : fanout limit and early leaves of the clock trees
# ============================================================================
# Sourced by the clock tree stage once the trees exist and the SDC has been
# read again. Needs ::block and ::dbu.

proc trim_um {value} {
    return [expr {$value / double($::dbu)}]
}

# Loads of a net as a list of {term x y}, terms being dbITerm or dbBTerm.
proc trim_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [trim_um $x] [trim_um $y]]
    }
    return $loads
}

proc trim_new_buffer {master_name x y} {
    incr ::trim_buffers
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $::block $master "clktrim_buffer_$::trim_buffers"]
    set net [odb::dbNet_create $::block "clktrim_net_$::trim_buffers"]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    return $buffer
}

# Moves the given loads of a net to a new buffer at their centre, which the
# net then drives.
proc trim_drive {net loads master_name} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set buffer [trim_new_buffer $master_name [expr {$sum_x / [llength $loads]}] \
        [expr {$sum_y / [llength $loads]}]]
    set output [[$buffer findITerm X] getNet]
    foreach load $loads {
        set term [lindex $load 0]
        $term disconnect
        $term connect $output
    }
    [$buffer findITerm A] connect $net
}

# Splits a load list in halves along its longer axis until each part holds
# at most 'limit' loads.
proc trim_split {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [trim_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [trim_split [lrange $sorted $half end] $limit]]
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# Liberty limits every output to 8 loads, clock nets included. The tree
# builder leaves a few root nets above that (32 on the hclk root, 16 on four
# capture gates' roots, run 006). Each such net's loads are cut into groups
# of at most 8 by location, and each group gets a buffer at its centre.
proc trim_clock_fanout {limit master_name} {
    set repaired 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach net [$::block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set loads [trim_loads $net]
            if {[llength $loads] <= $limit} {
                continue
            }
            set groups [trim_split $loads $limit]
            foreach group $groups {
                if {[llength $group] == 1} {
                    continue
                }
                trim_drive $net $group $master_name
            }
            incr repaired
            set changed 1
        }
    }
    return $repaired
}

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------
# The builder balances gated against free branches coarsely. The register
# sinks of a leaf net that are more than 'window' ns ahead of the domain's
# latest sink move to one more buffer on that net, which delays them
# together; the other sinks stay. Arrivals are read without derates, as the
# clock tree report reads them.
proc trim_early_sinks {clock window master_name} {
    set arrivals [dict create]
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late]} {
            continue
        }
        dict set arrivals [get_full_name $pin] $late
        set latest [expr {max($latest, $late)}]
    }
    set threshold [expr {$latest - $window}]
    set delayed 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set early {}
        foreach load [trim_loads $net] {
            set term [lindex $load 0]
            set name [string map {"\\" ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            if {[dict exists $arrivals $name] && [dict get $arrivals $name] < $threshold} {
                lappend early $load
            }
        }
        if {[llength $early] == 0} {
            continue
        }
        trim_drive $net $early $master_name
        incr delayed [llength $early]
    }
    return [list $delayed $latest $threshold]
}

if {![info exists ::trim_buffers]} {
    set ::trim_buffers 0
}
