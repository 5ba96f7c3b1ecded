# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
source [file dirname [info script]]/common.tcl

load_stage 3_1_global_place.odb $flow_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains  7
set fabric_chain 7
set band_height  40.0

# A chain must end on an ordinary flop. The first stage of a synchronizer
# would put an unresolved crossing on its scan_out port, so every flop of a
# synchronizer or of the AHB handshake is kept away from the chain ends.
set crossing_flops {
    _sync\. ^u_rst_sync\. core_ready ^u_ahb\.request_reg ^u_ahb\.hold_
    ^u_csr\.acknowledge_reg ^u_csr\.reply_
}

proc is_crossing_flop {inst} {
    foreach pattern $::crossing_flops {
        if {[regexp $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
# Each flop's clock is traced back through clock gates, buffers and
# inverters to its clock port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set input "NULL"
        foreach pin {CLK A} {
            set iterm [$gate findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    utl::error FLW 40 "no clock port found for [$inst getName]"
}

set domains [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
        utl::error FLW 41 "[$inst getName] is clocked from $port"
    }
    dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A group of flops becomes one chain that leaves the south edge, runs up the
# west half of the group in bands of 40 um, comes back down the east half and
# ends near the south edge again, where every scan port sits.
proc serpentine {insts upward} {
    set rows [dict create]
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend rows [expr {int(floor($y / $::band_height))}] [list $x $inst]
    }
    set order {}
    set bands [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set bands [lreverse $bands]
    }
    set index 0
    foreach band $bands {
        set row [lsort -real -index 0 [dict get $rows $band]]
        if {$index % 2} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend order [lindex $item 1]
        }
        incr index
    }
    return $order
}

proc loop_order {insts} {
    set sorted [lsort -real -index 0 [lmap inst $insts {list [lindex [center $inst] 0] $inst}]]
    set half [expr {[llength $sorted] / 2}]
    set west [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $sorted $half end] {lindex $item 1}]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Core flops are cut into vertical strips of equal count, west to east.
set core_flops [lsort -real -index 0 [lmap inst [dict get $domains core_clk] {
    list [lindex [center $inst] 0] $inst}]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [loop_order [lmap item [lrange $core_flops $first $last] {lindex $item 1}]]
}
lappend chains [loop_order [dict get $domains hclk]]

# A chain that would end on a crossing flop or on a flop that already
# drives a port ends on the nearest ordinary flop before it instead.
proc ordinary_end {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {![is_crossing_flop $inst] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}]
}

set ordered {}
foreach chain $chains {
    for {set back 1} {$back <= [llength $chain]} {incr back} {
        if {[ordinary_end [lindex $chain end-[expr {$back - 1}]]]} {
            break
        }
    }
    if {$back > [llength $chain]} {
        utl::error FLW 42 "a chain has no ordinary flop to end on"
    }
    if {$back > 1} {
        set position [expr {[llength $chain] - $back}]
        set end [lindex $chain $position]
        set chain [concat [lreplace $chain $position $position] [list $end]]
    }
    lappend ordered $chain
}
set chains $ordered

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set scan_enable   [[$block findBTerm scan_en] getNet]
set test_mode     [[$block findBTerm test_mode] getNet]
set scan_out_gate [[ord::get_db] findMaster sg13g2_and2_1]
set core          [$block getCoreArea]
set stale_nets {}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [output_net $inst]
    }

    # scan_out is tied low in the RTL until this point. Most chains end on a
    # flop without a reset, so the output is gated by test_mode to keep it at
    # 0, and known, in functional mode.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    if {$tie_net ne "NULL"} {
        lappend stale_nets $tie_net
    }
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $port connect $gated
    set pin_box [$port getBBox]
    $gate setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {max([$pin_box yMin], [$core yMin])}]
    $gate setPlacementStatus PLACED
}

# Tie cells that drove only scan ports are removed with their nets, in the
# order of the nets' names. An odb object's handle in Tcl holds its memory
# address, and sorting the handles ordered the removals by address, which
# follows the size of the process environment: from one global placement,
# this stage wrote different databases with 200 more bytes of environment,
# the same layout with other object ids, and the stages after it then
# parted (runs 018 and 019, and runs/020-repeatable.rst).
set stale_by_name [dict create]
foreach net $stale_nets {
    dict set stale_by_name [$net getName] $net
}
foreach name [lsort [dict keys $stale_by_name]] {
    set net [dict get $stale_by_name $name]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Chain list and checks
# ----------------------------------------------------------------------------
set listing [open $reports/scan_chains.txt w]
puts $listing [format "%-6s %-9s %s" chain position flop]
set summary {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set length 0.0
    set previous_point {}
    set position 0
    foreach inst [lindex $chains $chain] {
        puts $listing [format "%-6d %-9d %s" $chain $position [string map {\\ ""} [$inst getName]]]
        set point [center $inst]
        if {$previous_point ne ""} {
            set length [expr {$length + abs([lindex $point 0] - [lindex $previous_point 0]) \
                                      + abs([lindex $point 1] - [lindex $previous_point 1])}]
        }
        set previous_point $point
        incr position
    }
    set domain [expr {$chain == $fabric_chain ? "hclk" : "core_clk"}]
    lappend summary [format "chain %d  %-8s  %5d flops  %8.0f um between flops  ends on %s" \
        $chain $domain $position $length [string map {\\ ""} [[lindex $chains $chain end] getName]]]
}
close $listing

set summary_file [open $reports/scan_chains_summary.txt w]
puts $summary_file [join $summary "\n"]
close $summary_file
foreach line $summary {
    utl::info FLW 43 $line
}

set unstitched 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] \
            && ([[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL")} {
        incr unstitched
    }
}
if {$unstitched > 0} {
    utl::error FLW 44 "$unstitched flops are left out of the chains"
}

# With the chains in place every endpoint must be constrained. The scan
# enable pins are the exception here, because the flow leaves scan_en free
# while each sign-off mode holds it constant.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set enable_pins 0
set others {}
foreach line [split $messages "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> pin]} {
        continue
    }
    if {[string match */SCE $pin]} {
        incr enable_pins
    } else {
        lappend others $pin
    }
}
utl::info FLW 46 "$enable_pins scan enable pins are left untimed"
if {[llength $others] > 0} {
    utl::error FLW 45 "[llength $others] unconstrained endpoints, such as [lindex $others 0]"
}

report_stage 3_2_scan_stitch
save_stage 3_2_scan_stitch
