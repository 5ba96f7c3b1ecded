# ============================================================================
# veto.tcl : quality-1 veto built from spare cells
# ============================================================================
# Every cell of the change is a spare of the base: its inputs leave the
# bank's tie net for functional nets and loads move onto its output. The
# gates named below are those of the base's netlist, which synthesis
# gives the same names in every run of one RTL; each is checked before it
# is used, so a changed netlist stops the stage.

set ::frame_segments 16
set ::match_segments $::env(MATCH_SEGMENTS)

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Free spares by kind: a spare is free while every input is on its tie net
proc collect_spares {block} {
    set ::spares [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_[a-z]+\d+_(\w+)$} [$inst getName] -> kind]} {
            continue
        }
        regsub {^(flop|inv)\d$} $kind {\1} kind
        set free 1
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_high [$net getName]]} {
                set free 0
            }
        }
        if {$free} {
            dict lappend ::spares $kind $inst
        }
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [inst_center [$iterm getInst]]
    }
    return [list $x $y]
}

# Nearest free spare of the given kinds to a point; it leaves the pool
proc take_spare {kinds point purpose} {
    lassign $point x y
    set best ""
    set best_distance 0
    set candidates {}
    foreach kind $kinds {
        if {[dict exists $::spares $kind]} {
            lappend candidates {*}[dict get $::spares $kind]
        }
    }
    foreach inst $candidates {
        lassign [inst_center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 701 "no free spare of [join $kinds { or }] left for $purpose"
    }
    foreach kind $kinds {
        if {[dict exists $::spares $kind]} {
            dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
        }
    }

    # Spares are do-not-touch, which also bars new connections, so the
    # mark is lifted while the change is made and set again after it.
    lappend ::frozen $best
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend ::frozen $net
            $net setDoNotTouch 0
        }
    }
    lappend ::used [list [$best getName] [[$best getMaster] getName] $purpose \
        [format %.1f [expr {$best_distance / double($::dbu)}]]]
    return $best
}

# Moves a spare's input from its tie net to a functional net
proc drive_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 702 "[$inst getName]/$pin or its net is missing"
    }
    $iterm disconnect
    $iterm connect $net
    lappend ::touched_nets $net
}

# Gives a spare's output a new net
proc output_net {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
    return $net
}

# Moves a load pin onto another net
proc move_load {iterm net} {
    lappend ::touched_nets [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Base netlist
# ----------------------------------------------------------------------------
proc find_inst {name {master ""}} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 703 "$name is not in the netlist"
    }
    if {$master ne "" && ![string match $master [[$inst getMaster] getName]]} {
        utl::error FLW 704 "$name is a [[$inst getMaster] getName], not $master"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 705 "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc register {name} {
    return [find_inst [string map {[ \\[ ] \\]} $name]_reg sg13g2_sdf*]
}

# Leaf loads of a net through buffers and delay cells
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
                && ![string match spare_* [$inst getName]]} {
            lappend loads {*}[leaf_loads [pin_net $inst X]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
# Each stage is a spare flop holding through a spare MUX2 on its enable
proc hold_stage {name near enable data reset} {
    set flop [take_spare flop $near $name]
    set hold [take_spare mux2 [inst_center $flop] "$name hold"]
    # The flop's output already feeds the next flop of its scan chain
    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [output_net $flop Q $name]
    }
    lappend ::touched_nets $q
    drive_input $hold S $enable
    drive_input $hold A0 $q
    drive_input $hold A1 $data
    set d [output_net $hold X ${name}_next]
    drive_input $flop D $d
    if {$reset ne ""} {
        drive_input $flop RESET_B $reset
    }
    return $q
}

proc build_veto {block} {
    set ::block $block
    set ::dbu [$block getDbUnitsPerMicron]
    set ::used {}
    set ::touched_nets {}
    set ::frozen {}
    collect_spares $block

    # Register Q1_VETO in u_csr: written with COIN_REQ (register_write and
    # the index-2 decode that selects coin_req), reset with the core
    set coin_req   [register {u_csr.coin_req[0]}]
    set select     [pin_net [find_inst u_csr.g989 sg13g2_o21ai_1] A2]
    set other_select [pin_net [find_inst u_csr.g1046 sg13g2_o21ai_1] A2]
    if {$select ne $other_select || [[pin_net $coin_req D] getName] ne [[pin_net [find_inst u_csr.g989] Y] getName]} {
        utl::error FLW 706 "the coin_req write select is not where the base has it"
    }
    set write      [pin_net [find_inst u_csr.u_config_gate.u_cell sg13g2_slgcp_1] GATE]
    set reset      [pin_net $coin_req RESET_B]
    set near_csr   [inst_center $coin_req]

    set enable_gate [take_spare and2 $near_csr "Q1_VETO write enable"]
    drive_input $enable_gate A $write
    drive_input $enable_gate B $select
    set write_enable [output_net $enable_gate X eco_q1_veto_write]


    set near_align [inst_center [register {u_align.coin_req_q[0]}]]
    set bw_accept  [pin_net [find_inst u_align.u_bw_gate.u_cell sg13g2_slgcp_1] GATE]
    set token      [pin_net [find_inst u_align.u_check_gate.u_cell sg13g2_slgcp_1] GATE]
    set veto {}
    foreach bit {0 1} {
        set wdata [pin_net [register "u_csr.wdata_q\[[expr {$bit + 2}]\]"] Q]
        set value  [hold_stage eco_q1_veto_$bit $near_csr $write_enable $wdata $reset]
        set first  [hold_stage eco_q1_veto_q_$bit $near_align $bw_accept $value ""]
        set second [hold_stage eco_match_q1_veto_q_$bit $near_align $token $first ""]
        dict set veto $bit [list $value $second]
    }

    # Read-back: the index-2 term joins the active-low terms of read bits
    # 2 and 3, ahead of the NAND that ORs them
    foreach bit {2 3} terms_gate {u_csr.g944 u_csr.g932} pin {B B} {
        set gate [find_inst $terms_gate sg13g2_nand*]
        set near [inst_center $gate]
        set term_gate [take_spare nand2 $near "COIN_REQ bit $bit read term"]
        drive_input $term_gate A $select
        drive_input $term_gate B [lindex [dict get $veto [expr {$bit - 2}]] 0]
        set term [output_net $term_gate Y eco_q1_veto_read_term_$bit]
        set join_gate [take_spare and2 $near "COIN_REQ bit $bit read join"]
        set old [pin_net $gate $pin]
        drive_input $join_gate A $old
        drive_input $join_gate B $term
        move_load [$gate findITerm $pin] [output_net $join_gate X eco_q1_veto_read_$bit]
    }

    # Match arrays: bit 0 of each segment's quality is gated on the input
    # of that segment's "quality not 0" OR3 (or NOR3) only; quality_q keeps
    # it raw
    set points {}
    foreach array {a b} bit {0 1} first [list 0 [expr {$::frame_segments - $::match_segments}]] {
        set loads {}
        for {set segment 0} {$segment < $::match_segments} {incr segment} {
            set frame_bit [expr {21 * ($first + $segment) + 18}]
            set source [pin_net [register "u_align.segment_q\[$frame_bit\]"] Q]
            set found {}
            foreach iterm [leaf_loads $source] {
                set inst [$iterm getInst]
                if {[string match u_match_${array}.* [$inst getName]]
                        && ![string match u_match_${array}.quality_q* [$inst getName]]
                        && [[$iterm getMTerm] getName] ne "SCD"} {
                    lappend found $iterm
                }
            }
            if {[llength $found] != 1 || ![regexp {^sg13g2_n?or3_} [[[[lindex $found 0] getInst] getMaster] getName]]} {
                utl::error FLW 707 "segment $segment of array $array: [llength $found] loads besides quality_q, not one OR3 or NOR3"
            }
            lappend loads [list $segment [lindex $found 0]]
        }

        # One inverter at the middle of the array's NOR3s gives the veto's
        # complement, which the gates need
        set xs [lmap item $loads {lindex [pin_center [lindex $item 1]] 0}]
        set ys [lmap item $loads {lindex [pin_center [lindex $item 1]] 1}]
        set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set invert [take_spare inv $middle "array $array veto complement"]
        drive_input $invert A [lindex [dict get $veto $bit] 1]
        set veto_n [output_net $invert Y eco_q1_veto_n_$array]

        foreach item $loads {
            lassign $item segment iterm
            set point [pin_center $iterm]
            set quality_bit [$iterm getNet]
            # An AND2 (quality bit and complement) or a MUX2 that passes the
            # quality bit while the complement is 1 and the complement, 0,
            # otherwise: whichever spare is nearer
            set gate [take_spare {and2 mux2} $point "array $array segment $segment gate"]
            if {[string match *_and2 [$gate getName]]} {
                drive_input $gate A $quality_bit
                drive_input $gate B $veto_n
            } else {
                drive_input $gate S $veto_n
                drive_input $gate A1 $quality_bit
                drive_input $gate A0 $veto_n
            }
            set gated [output_net $gate X eco_q1_gated_${array}_$segment]
            lappend points [list $array $segment [[$iterm getInst] getName] [$quality_bit getName] [$gate getName]]
            move_load $iterm $gated
        }
    }
    foreach object [lsort -unique $::frozen] {
        $object setDoNotTouch 1
    }
    return $points
}
