# ============================================================================
# repair.tcl : one ECO repair round on the extracted wires
# ============================================================================
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/views.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scope.tcl

set in_stage  $::env(ECO_IN)
set out_stage $::env(ECO_OUT)
set ::clock_tree_built 1
load_routed_stage $in_stage.odb $flow_sdc
set_eco_routing_capacity
# As in the base's repair rounds (flow/route_eco.tcl): the estimate's wire
# capacitance is scaled per corner as sign-off scales the extraction, and
# the repair swaps no pins.
scale_wire_estimate
# New nets get the placement estimate; the extraction replaces it on every
# net that it covers.
estimate_parasitics -placement
read_extracted $in_stage
report_stage ${out_stage}_before {slow typ fast}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [small_wheel_trees $block] tree_nets tree_insts
set in_tree [dict create]
foreach net $tree_nets {
    dict set in_tree [$net getName] 1
}

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
# Slew and capacitance misses count by the driver of their net. Only those
# inside the small-wheel trees are the ECO's; any other stops the round.
#
# A driver inside the trees counts as over its limit from a tenth below
# it. Sign-off extracts every net with the coupling of its final
# neighbours, while a round reads the wires of its own input, and later
# rounds route new wires beside the trees: in a clean build of release 1.0
# the rounds passed the input buffer of sw_frame[316], an sg13g2_buf_1,
# which sign-off read at 300.6 fF against its 300 fF limit. The base's
# rounds hold the nets that reach a macro to the same tenth
# (flow/route_eco.tcl), where one round's wires moved an SRAM output by 4%.
set limit_margin 0.1
proc limit_drivers {check nets} {
    utl::redirectStringBegin
    if {[llength $nets] == 0} {
        report_check_types $check -violators
    } else {
        foreach net $nets {
            report_check_types $check -net $net -digits 5
        }
    }
    set text [utl::redirectStringEnd]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+) \((VIOLATED|MET)\)} $line -> name limit slack]} {
            continue
        }
        if {[llength $nets] > 0 && $slack >= $::limit_margin * $limit} {
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            utl::error FLW 230 "$name is over its limit on a net without one driving pin"
        }
        lappend drivers [get_full_name $driver]
    }
    return [lsort -unique $drivers]
}

set tree_sta_nets {}
foreach net $tree_nets {
    # A pin's own net, which the port drives, has its port budget.
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {$driven} {
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            utl::error FLW 241 "tree net [$net getName] is not one timing net"
        }
        lappend tree_sta_nets $sta_net
    }
}
set drivers {}
foreach check {-max_slew -max_capacitance} {
    lappend drivers {*}[limit_drivers $check {}] {*}[limit_drivers $check $tree_sta_nets]
}
set drivers [lsort -unique $drivers]
foreach name $drivers {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $in_tree [$net getName]]} {
        utl::error FLW 231 "$name drives [$net getName] over a limit outside the small-wheel trees"
    }
}
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set antennas    [check_antennas -report_file $reports/eco_${out_stage}_antennas_before.txt]
utl::info FLW 232 [format "before the round: setup %.3f ns, hold %.3f ns, %d drivers over a slew or capacitance limit or within a tenth of it, %d antenna nets" \
    $worst_setup $worst_hold [llength $drivers] $antennas]
# Setup counts as repaired from +0.055 ns and hold from +0.070 ns: each
# release keeps the last one's worst slacks of slc_eco (+0.049 and +0.065
# ns by sign-off in release 1.2), and the rounds' own view reads sign-off
# within a picosecond. At +0.035 ns and a hold margin of 0.06 ns the
# rounds on the spare base stopped at +0.039 and +0.058 ns (run 026). A
# base path below the floor is one that the moved nets slowed, as the
# base's rounds end at +0.130 ns or more.
set setup_floor 0.055
set hold_floor  0.070
if {$worst_setup >= $setup_floor && $worst_hold >= $hold_floor && [llength $drivers] == 0 && $antennas == 0} {
    utl::info FLW 233 "nothing to repair: $out_stage is $in_stage"
    save_stage $out_stage
    file copy -force $::build/$in_stage.spef $::build/$out_stage.spef
    report_stage $out_stage {slow typ fast}
    exit
}

# ----------------------------------------------------------------------------
# Repair inside the trees
# ----------------------------------------------------------------------------
set before [cell_snapshot $block]
global_route -start_incremental

# An sg13g2_buf_8 beside the output pin NAME takes over all its loads.
# insert_buffer adds a number to the names it is given, and returns the
# new instance.
proc buffer_at_pin {name buffer_name net_name} {
    set pin [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        utl::error FLW 236 "no position for $name"
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name $buffer_name -net_name $net_name]
    if {$buffer eq ""} {
        utl::error FLW 240 "insert_buffer made no buffer on $name"
    }
    return $buffer
}

# Each driver over a slew or capacitance limit on the extracted wires gets
# an sg13g2_buf_8 beside its pin, which takes over all its loads. Its
# loads include the frozen port registers, whose pins insert_buffer does
# not reconnect once they are frozen (ODB-1211, RSZ-3006 on a trial base),
# so these buffers go in before the freeze, and they and their nets stay
# open to the repair. repair_design is not run in the round: with its
# margins it buffered before a frozen register on a net that sign-off's
# limits pass (net14041, RSZ-3006, run 018).
set drive_buffers 0
foreach name $drivers {
    incr drive_buffers
    set buffer [buffer_at_pin $name eco_drive_buffer_${out_stage}_$drive_buffers \
        eco_drive_net_${out_stage}_$drive_buffers]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    lappend tree_insts [$buffer_inst getName]
    foreach iterm [$buffer_inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_nets [$iterm getNet]
        }
    }
}
lassign [slowed_base_paths $in_tree $setup_floor] slowed_nets slowed_insts
set open_nets [concat $tree_nets $slowed_nets]
freeze_outside $block $open_nets [lsort -unique [concat $tree_insts $slowed_insts [side_loads $open_nets]]]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100 -skip_buffer_removal -skip_pin_swap
# A gate that still drives its net at over 0.8 ns of slew on a path
# below the floor gets an sg13g2_buf_8 beside its output pin, which takes
# over all its loads. On run 024's base the rounds left a sector A path
# at -0.086 ns whose nor4_2 drove 0.088 pF through the corridor below the
# notch at 1.23 ns of slew, 1.07 ns of the path: the moved nets' coupling
# slowed that weak driver most, and repair_timing resized one cell a
# round and could not buffer the net (RSZ-0075). At 0.8 ns of slew the
# buffer saves 0.28 to 0.36 ns after the kit's weak gates, eight times the
# rounds' floor, and below about 0.4 ns it saves nothing (nor2_1, nand2_1,
# nor4_2 and a22oi_1 on a lumped load at the slow corner, printed by
# scripts/weak_driver_gain.tcl). Registers and macros keep their outputs.
set weak_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $setup_floor] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.8} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]] > 0
                || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$db_net isDoNotTouch] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            continue
        }
        set name [get_full_name $pin]
        if {![dict exists $weak_drivers $name]} {
            dict set weak_drivers $name [format "%.3f ns of slew on a path at %.3f ns" \
                [get_property $pin slew_max] [sta::time_sta_ui [$path_end slack]]]
        }
    }
}
set weak_buffers 0
dict for {name found_at} $weak_drivers {
    incr weak_buffers
    set buffer [buffer_at_pin $name eco_weak_buffer_${out_stage}_$weak_buffers \
        eco_weak_net_${out_stage}_$weak_buffers]
    utl::info FLW 221 "$name drives its net at $found_at: its loads go to [get_full_name $buffer]"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -skip_buffer_removal
thaw $block
# The nets that the round routes again get their diodes before routing,
# as in the move stage: the far loads of each changed cell's nets.
insert_load_diodes $block [nets_of_cells [changed_cells $block $before]] 300 eco_${out_stage}
legalize_changed $block $before

# ----------------------------------------------------------------------------
# Routing and antennas
# ----------------------------------------------------------------------------
route_changed $block $before $out_stage

for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/eco_${out_stage}_antennas_$round.txt]
    utl::info FLW 235 "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    check_placement
    global_connect
    detail_route_eco $out_stage
}

save_stage $out_stage
read_extracted $out_stage
report_stage $out_stage {slow typ fast}
