# ============================================================================
# route_eco.tcl : repair on the routed block's extracted parasitics
# ============================================================================
# One round of repair on the routed database, read with the parasitics that
# sign-off extracts (same rules, same corner scaling), so that the repair
# sees the slack that sign-off will see. Only the repair's own cells move;
# the nets whose pins changed lose their wires and are routed again, the
# other wires stay as the router left them.
#
# ECO_IN names the routed stage to start from, ECO_OUT the stage written.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/views.tcl

set in_stage  $::env(ECO_IN)
set out_stage $::env(ECO_OUT)
set ::clock_tree_built 1
load_routed_stage $in_stage.odb $flow_sdc
set_routing_capacity
# The estimate is scaled as sign-off scales the extraction, and the repair
# below swaps no pins: a pin swap, which changes no wire, drops a net's
# extracted parasitics for the estimate.
scale_wire_estimate
# Nets that the repair creates or changes have no extracted parasitics. The
# placement estimate is made first so that the repair estimates those nets
# again as it changes them; the extraction then replaces it on every net it
# covers. Without the estimate, new nets counted as bare pins: a repair
# that read +0.07 ns left -1.45 ns once routed, behind sg13g2_buf_1 cells
# driving 320 fF (run 007).
estimate_parasitics -placement
read_extracted $in_stage
report_stage ${out_stage}_before {slow typ fast}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# What each net connects, with where its cells stand and what they are, to
# find after the repair the nets whose wires no longer fit their pins.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before_nets [net_signatures]
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Clock-pin slew at the typical corner
# ----------------------------------------------------------------------------
# Sign-off holds every clock pin to 150 ps at the typical corner. After the
# first route 38 pins were over it, up to 354 ps (run 006): sinks behind
# the early-sink trim's sg13g2_buf_2, and leaves of sg13g2_buf_16 whose
# sinks lie far apart. The slow sinks of each driver get an sg13g2_buf_8
# amid them, which then drives them. (Resizing the driver in place with
# replace_cell left the estimator inconsistent, EST-0104, run 007.)
set clock_slew_target 0.135
proc corner_slew {pin corner} {
    utl::redirectStringBegin
    report_slews -scenes $corner -digits 3 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
        utl::error FLW 113 "no slew for [get_full_name $pin]: $text"
    }
    return [expr {max($rise, $fall)}]
}
# The slowest corner's slew is read first, and the typical one only where
# that is over the target.
proc slow_clock_sinks {target} {
    set by_driver [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $target || [corner_slew $pin typ] <= $target} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        dict lappend by_driver $driver $pin
    }
    return $by_driver
}
# Nets that the extraction covers only in part. The extraction first
# rewrites each router wire as a tree, and where one path starts exactly
# at the end of the one before, at a point that three more wire points
# share (a stacked Via1 and Via2 with a wire leaving it), that rewrite can
# cut the tree in two (run 009). The wire itself is whole, as the layout
# trace and LVS show, and sign-off's extraction cuts it the same way.
# Routing such a net again draws the same paths in the same order, so a
# buffer amid its loads takes them over, which gives the net another wire.
proc partly_extracted_drivers {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    set drivers {}
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set partial 1
        } elseif {[regexp {^Found } $line]} {
            set partial 0
        } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
            lappend drivers $driver
        }
    }
    return $drivers
}
set partial_drivers [partly_extracted_drivers]

# repair_design judges a net by its placement estimate, so it leaves a
# driver that only the extracted wire puts over a limit: six pins stayed
# over their capacitance limit through three rounds, SRAM data outputs on
# 224 um of detour among them (run 007), and five SRAM data inputs over
# their slew limit, each the far end of an sg13g2_buf_2 that feeds two
# inputs 430 um apart (run 012). Such a driver gets an sg13g2_buf_8 beside
# its pin, which takes over all its loads.
#
# The SRAM pins' limits are where their tables end (64 fF, 0.595 ns), and
# a round's new wires change the coupling of the nets beside them: an SRAM
# output at 63.9 fF read 66.4 fF after the last round (run 013). On a net
# that reaches a macro, a pin within a tenth of its limit counts as over.
proc limit_misses {check nets} {
    set pins {}
    if {[llength $nets] == 0} {
        utl::redirectStringBegin
        report_check_types $check -violators
        set text [utl::redirectStringEnd]
    } else {
        utl::redirectStringBegin
        foreach net $nets {
            report_check_types $check -net $net -digits 5
        }
        set text [utl::redirectStringEnd]
    }
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+) \((VIOLATED|MET)\)} $line -> name limit slack]
                && ([llength $nets] == 0 || $slack < 0.1 * $limit)} {
            lappend pins $name
        }
    }
    return $pins
}

proc macro_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [get_nets [$net getName]]
            }
        }
    }
    return $nets
}

# The driving output pin of the net on a pin over its limit, or nothing
# where a port drives it (the port's budget holds its driver).
proc net_driver {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        if {[llength [get_ports -quiet $name]] == 1} {
            return {}
        }
        utl::error FLW 116 "violator $name is neither one pin nor one port"
    }
    if {[get_property $pin direction] eq "output"} {
        return $pin
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] == 1} {
        return $drivers
    }
    if {[llength $drivers] == 0 && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
        return {}
    }
    utl::error FLW 124 "net of violator $name has [llength $drivers] driving pins"
}

# Drivers with a pin over its slew or capacitance limit, each with the
# checks it misses
proc over_limit_drivers {} {
    set over [dict create]
    set macro_nets [macro_nets]
    foreach check {-max_capacitance -max_slew} {
        foreach name [lsort -unique [concat [limit_misses $check {}] [limit_misses $check $macro_nets]]] {
            set driver [net_driver $name]
            if {$driver eq ""} {
                utl::warn FLW 125 "$name is over its [string range $check 5 end] limit on a net that a port drives"
                continue
            }
            dict lappend over [get_full_name $driver] $check
        }
    }
    return $over
}

# A round that finds nothing to repair writes its input unchanged. Setup
# counts as repaired from +0.130 ns: each release keeps the last one's
# worst setup slack (+0.125 ns by sign-off in release 1.2), and the rounds'
# own view reads sign-off's worst setup within a picosecond. At a floor of
# +0.115 ns the spare base stopped at +0.122 ns (run 026), and at +0.010
# ns with a margin of 0.1 ns at +0.104 ns (run 023).
set setup_floor 0.130
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set antennas    [check_antennas -report_file $reports/${out_stage}_antennas_before.txt]
set slow_sinks  [dict size [slow_clock_sinks $clock_slew_target]]
set electrical  [dict size [over_limit_drivers]]
utl::info FLW 114 [format "before the round: setup %.3f ns, hold %.3f ns, %d antenna nets, %d slow clock drivers, %d drivers over a slew or capacitance limit, %d nets extracted in part" \
    $worst_setup $worst_hold $antennas $slow_sinks $electrical [llength $partial_drivers]]
if {$worst_setup >= $setup_floor && $worst_hold >= 0 && $antennas == 0 && $slow_sinks == 0 && $electrical == 0
        && [llength $partial_drivers] == 0} {
    utl::info FLW 115 "nothing to repair: $out_stage is $in_stage"
    save_stage $out_stage
    file copy -force $::build/$in_stage.spef $::build/$out_stage.spef
    report_stage $out_stage {slow typ fast}
    exit
}

set clock_fixes 0
for {set round 1} {$round <= 3} {incr round} {
    set by_driver [slow_clock_sinks $clock_slew_target]
    utl::info FLW 110 "clock slew round $round: [dict size $by_driver] drivers with sinks over $clock_slew_target ns"
    if {[dict size $by_driver] == 0} {
        break
    }
    dict for {driver sinks} $by_driver {
        set x 0
        set y 0
        foreach pin $sinks {
            set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$db_inst getLocation] px py
            incr x $px
            incr y $py
        }
        set count [llength $sinks]
        incr clock_fixes
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sinks \
            -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
            -buffer_name clock_slew_buffer_$clock_fixes -net_name clock_slew_net_$clock_fixes
    }
}

# ----------------------------------------------------------------------------
# Nets extracted in part
# ----------------------------------------------------------------------------
# An sg13g2_buf_2 amid the loads takes them over; the repair below sizes it.
set split_count 0
foreach name $partial_drivers {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        utl::error FLW 121 "driver $name of a net extracted in part is not one pin"
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    set x 0
    set y 0
    foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found px py
        if {!$found} {
            utl::error FLW 122 "no position for [get_full_name $load]"
        }
        incr x $px
        incr y $py
    }
    set count [llength $loads]
    incr split_count
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
        -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
        -buffer_name split_buffer_$split_count -net_name split_net_$split_count
    utl::info FLW 123 "$name drives a net extracted in part: its $count loads go to split_buffer_$split_count"
}

# ----------------------------------------------------------------------------
# Slew, capacitance and setup
# ----------------------------------------------------------------------------
# Buffer removal is left out: on these parasitics it crashed in the global
# router's pin positions (signal 11 from UnbufferMove, run 006).
repair_design -slew_margin 10 -cap_margin 10

set over_limit [over_limit_drivers]
set cap_buffers 0
dict for {name checks} $over_limit {
    set pin [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        utl::error FLW 117 "no position for $name"
    }
    incr cap_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name cap_buffer_$cap_buffers -net_name cap_net_$cap_buffers
    utl::info FLW 126 "$name is over its [join [lsort -unique [string map {-max_ {}} $checks]] { and }] limit: its [llength $loads] loads go to cap_buffer_$cap_buffers"
}
utl::info FLW 118 "$cap_buffers drivers over their slew or capacitance limit buffered at the pin"
# The nets that a round changes are routed anew and read worse once
# extracted than their placement estimate: rounds that repaired to +0.05 ns
# read -0.286 and -0.114 ns after routing (run 007). The margin is 0.135 ns,
# 5 ps above setup_floor, from which a round counts as repaired.
repair_timing -setup -setup_margin 0.135 -repair_tns 100 -max_passes 100 -skip_buffer_removal -skip_pin_swap

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# An SRAM input short of hold gets a delay cell right in front of it, so
# that the delay stays off the logic that shares its net; the SRAM inputs
# have over 5 ns of setup slack. Then the rest is repaired with setup kept.
set hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(ROUTE_HOLD_MARGIN_NS) \
            -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set inst [$block findInst [file dirname [get_full_name $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend short $pin
        }
    }
    utl::info FLW 83 "hold round $round: [llength $short] SRAM inputs short of hold"
    if {[llength $short] == 0} {
        break
    }
    foreach pin $short {
        incr hold_cells
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
            -buffer_name sram_hold_$hold_cells -net_name sram_hold_net_$hold_cells
    }
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_NS) -max_buffer_percent 10 -skip_buffer_removal

# ----------------------------------------------------------------------------
# Legalize the new and resized cells only
# ----------------------------------------------------------------------------
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before_insts $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Route the changed nets again
# ----------------------------------------------------------------------------
set after_nets [net_signatures]
set rerouted 0
dict for {name pins} $after_nets {
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
        incr added
        continue
    }
    lassign [dict get $before_insts $name] x y master
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
utl::info FLW 111 "ECO: $added cells added, $resized resized, $moved moved; $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${out_stage}_congestion.rpt

detailed_route -output_drc $reports/${out_stage}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# ----------------------------------------------------------------------------
# Antennas on the detailed wires
# ----------------------------------------------------------------------------
# The global route's repair predicted none of the 55 nets that the detailed
# wires broke the rule on (run 006); here the check reads the real wires,
# and each round of diodes is routed in. The repair may insert jumpers as
# well as diodes. With diodes only (-diode_only) stage 5_3 found 71 nets
# over the ratio after its route and still 4 and 2 after two rounds of
# diodes (69, 2 and 0 with jumpers), and the next round's global route
# stopped with GRT-0232 (run 020). The base's rounds have routed their
# jumpers clean in every run so far.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/${out_stage}_antennas_$round.txt]
    utl::info FLW 112 "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    check_placement
    global_connect
    detailed_route -output_drc $reports/${out_stage}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
}
check_antennas -report_file $reports/${out_stage}_antennas.txt

save_stage $out_stage
read_extracted $out_stage
report_stage $out_stage {slow typ fast}
