# ============================================================================
# move.tcl : small-wheel pins moved, their cells pulled after them
# ============================================================================
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/views.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scope.tcl

set out_stage 1_move
set ::clock_tree_built 1
load_routed_stage 0_base.odb $flow_sdc
set_eco_routing_capacity

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set before [cell_snapshot $block]

remove_fillers

# The small-wheel trees lose their wires before global routing starts.
# Started on them, the incremental global router counts their tracks as
# used and gives them back under each wire's gcells once the trees' pins
# and cells move. The wires that ran to the old pins below the notch so
# gave back vertical capacity into the gcell that the notch covers all
# but 0.48 um of, which the region adjustment of set_eco_routing_capacity
# had removed; there the detailed router was left with 600 to 680 of its
# 710 violations after ten passes (run 023).
lassign [small_wheel_trees $block] tree_nets tree_insts
foreach net $tree_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
move_small_wheel_pins $block

# ----------------------------------------------------------------------------
# Input cells
# ----------------------------------------------------------------------------
# Each pin's input buffer, with the hold delay cell ahead of it where there
# is one, goes beside its pin, and the legalizer then finds the nearest free
# sites with every other cell locked. Pins in turn take one of eight columns
# 6 um apart: packed at the row end, the cells filled 84% of the last 11 um
# and the detailed router was left with 2,361 violations after four passes.
lassign [notch_corner $block] corner_x corner_y
set row_end 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $corner_y && [$box xMax] <= $corner_x} {
        set row_end [expr {max($row_end, [$box xMax])}]
    }
}
if {$row_end == 0} {
    utl::error FLW 210 "no rows beside the notch's east-facing edge"
}

# The base's antenna diodes on those nets go with them. The base's repair
# put them beside the input cells where these stood; left there, a diode
# holds the pin's net on a leg back to the old place. In a clean build of
# release 1.0 the net of sw_frame[138] so ran from the new pin 250 um
# back to a diode below the notch, broke the antenna ratio, and after the
# first repair round's diodes the router kept one Metal5 short at the
# notch's corner between it and segment_frame[95] for 43 passes. The nets
# from a pin to its input buffer then span the pin's column only, for any
# base: every cell on them stands beside the pin.
set pulled {}
set diodes_pulled 0
set index 0
foreach name [small_wheel_pin_order] {
    set column_x [expr {$row_end - round((2.0 + 6.0 * ($index % 8)) * $dbu)}]
    incr index
    set bterm [$block findBTerm $name]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                $inst setLocation [expr {$column_x - [[$inst getMaster] getWidth]}] $pin_y
                lappend pulled $inst
                incr diodes_pulled
                continue
            }
            if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]]} {
                continue
            }
            $inst setLocation [expr {$column_x - [[$inst getMaster] getWidth]}] $pin_y
            lappend pulled $inst
            if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
            }
        }
        set net $next
    }
}
utl::info FLW 211 "[llength $pulled] input cells pulled to their pins, $diodes_pulled of them the base's antenna diodes"
legalize_unlocked $block $pulled

# ----------------------------------------------------------------------------
# Buffering of the longer wires
# ----------------------------------------------------------------------------
# Placement estimates only: the repair rounds that follow judge the routed
# wires on the extraction. The far loads get their antenna diodes first.
lassign [small_wheel_trees $block] tree_nets tree_insts
insert_load_diodes $block $tree_nets 300 eco_1_move
freeze_outside $block $tree_nets $tree_insts
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -max_passes 100 -skip_buffer_removal
thaw $block
legalize_changed $block $before

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
route_changed $block $before $out_stage 1

save_stage $out_stage
read_extracted $out_stage
report_stage $out_stage {slow typ fast}
