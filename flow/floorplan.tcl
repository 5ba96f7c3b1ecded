# ============================================================================
# floorplan.tcl : L-shaped outline, macros, pins and keep-outs
# ============================================================================
source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design slc
read_constraints $build/1_synth.sdc
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# The buffers that ABC inserts are sized for a wire load guess, so they go
# before placement and repair buffers again with real wires.
remove_buffers
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# ----------------------------------------------------------------------------
# Outline size
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The L keeps three quarters of a box that is 1.2 times as wide as tall,
# so its area is 0.9 H^2.
set utilization $::env(UTILIZATION)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set row_height  3.78
set site_width  0.48
set core_height [snap [expr {sqrt($core_area / 0.9)}] $row_height]
set core_width  [snap [expr {1.2 * $core_height}] $site_width]
set notch_height [snap [expr {$core_height / 2.0}] $row_height]

# Margins are whole tracks, so that tracks and rows share one grid.
set margin_x 4.80
set margin_y 3.78

# The notch is as narrow as the row of small-wheel pins on its north-facing
# edge allows: the two upper pT macros with their halo, the die's margin and
# 2 um at the concave corner, one Metal2 track a pin and 2 um at the far end.
# What half the box would leave over widens the corridor below the notch,
# through which the pin-move revision brings every small-wheel net.
set sram_halo     40.0
set pt_pair_width [expr {2 * 416.64}]
set small_wheel_pins 0
foreach bterm [$block getBTerms] {
    if {[string match sw_* [$bterm getName]]} {
        incr small_wheel_pins
    }
}
set pin_row_width [expr {$small_wheel_pins * $site_width}]
set notch_width [snap [expr {$pt_pair_width + $sram_halo + $margin_x + 2.0 + $pin_row_width + 2.0}] $site_width]
if {$notch_width > $core_width / 2.0} {
    set notch_width [snap [expr {$core_width / 2.0}] $site_width]
}

set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set corner_x [expr {$x1 - $notch_width}]
set corner_y [expr {$y1 - $notch_height}]
set die_x1 [expr {$x1 + $margin_x}]
set die_y1 [expr {$y1 + $margin_y}]
set die_corner_x [expr {$corner_x + $margin_x}]
set die_corner_y [expr {$corner_y + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0  $die_x1 0  $die_x1 $die_corner_y  $die_corner_x $die_corner_y \
                    $die_corner_x $die_y1  0 $die_y1] \
    -core_area [list $x0 $y0  $x1 $y0  $x1 $corner_y  $corner_x $corner_y \
                    $corner_x $y1  $x0 $y1]

set l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
set summary [open $reports/floorplan_size.txt w]
puts $summary [format "%-28s %12.1f um2" "standard cells" $cell_area]
puts $summary [format "%-28s %12.1f um2" "macros" $macro_area]
puts $summary [format "%-28s %12.1f um x %.1f um" "core bounding box" $core_width $core_height]
puts $summary [format "%-28s %12.1f um x %.1f um" "notch" $notch_width $notch_height]
puts $summary [format "%-28s %12.1f um2" "L-shaped core" $l_area]
puts $summary [format "%-28s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $summary

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------
# The platform's tracks miss the cells' grid, so every signal layer gets the
# site pitch in x and a ninth of the row in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each SRAM is named here by its role (win or pt, sector, copy). The role is
# read from the master and from the sector and copy tokens in the instance
# path, so wrappers may nest them at any depth.
proc macro_role {inst} {
    switch -- [[$inst getMaster] getName] {
        RM_IHPSG13_1P_512x64_c2_bm_bist { set kind win }
        RM_IHPSG13_1P_512x32_c2_bm_bist { set kind pt }
        default { return "" }
    }
    set sector ""
    set copy ""
    foreach token [split [$inst getName] "/._\[\]"] {
        if {$sector eq "" && [regexp {^([ab])([01]?)$} $token -> letter digit]} {
            set sector $letter
            set copy $digit
        } elseif {$copy eq "" && [regexp {^[01]$} $token]} {
            set copy $token
        }
    }
    return u_${kind}_$sector$copy
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set role [macro_role $inst]
    if {![regexp {^u_(win|pt)_[ab][01]$} $role] || [dict exists $macros $role]} {
        utl::error FLW 2 "SRAM [$inst getName] has no unique sector and copy"
    }
    dict set macros $role $inst
}
if {[dict size $macros] != 8} {
    utl::error FLW 3 "found [dict size $macros] of the eight SRAMs"
}

set halo        40.0
set sram_height 191.34
set win_width   784.48
set pt_width    416.64

# West column from the south edge up. Each pin edge faces its channel.
set gap      40.0
set channel  [expr {($core_height - 4 * $sram_height - $gap) / 2.0}]
set b0_y     [snap [expr {$y0 + $sram_height + $channel}] 0.005]
set a1_y     [snap [expr {$b0_y + $sram_height + $gap}] 0.005]
set a0_y     [expr {$y1 - $sram_height}]

# East part. The upper pT pair is flush with the east edge and the notch, and
# leaves the corner free for the small-wheel registers.
set pt_upper_y [expr {$corner_y - $sram_height}]
set pt_a1_x    [expr {$x1 - $pt_width}]
set pt_a0_x    [expr {$pt_a1_x - $pt_width}]
set pt_channel 160.0
set pt_lower_y [snap [expr {$pt_upper_y - $pt_channel - $sram_height}] 0.005]

set placement [dict create \
    u_win_b1 [list $x0      $y0          MX] \
    u_win_b0 [list $x0      $b0_y        R0] \
    u_win_a1 [list $x0      $a1_y        MX] \
    u_win_a0 [list $x0      $a0_y        R0] \
    u_pt_a0  [list $pt_a0_x $pt_upper_y  R0] \
    u_pt_a1  [list $pt_a1_x $pt_upper_y  R0] \
    u_pt_b0  [list $pt_a0_x $pt_lower_y  MX] \
    u_pt_b1  [list $pt_a1_x $pt_lower_y  MX]]

dict for {role spot} $placement {
    lassign $spot x y orient
    set inst [dict get $macros $role]
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Corridor density cap
# ----------------------------------------------------------------------------
# The corridor carries north-south wiring between the channels and the east
# part, so cells may fill only a third of it.
set corridor_x0 [expr {$x0 + $win_width + $halo}]
create_blockage -region [list $corridor_x0 $y0 $corner_x $y1] -max_density 30

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins of a group are spread evenly over a stretch of one edge, in the order
# given, on the track grid.
proc place_pin_row {names layer edge from to} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {$layer eq "Metal3" ? 0.42 : 0.48}]
    set pitch [expr {floor(abs($to - $from) / $count / $step) * $step}]
    if {$pitch < $step} {
        utl::error FLW 4 "$count pins do not fit between $from and $to on $edge"
    }
    set direction [expr {$to > $from ? 1 : -1}]
    set middle [expr {($from + $to) / 2.0 - $direction * $pitch * ($count - 1) / 2.0}]
    set start [expr {round($middle / $step) * $step}]
    set size [expr {$layer eq "Metal3" ? [list 1.0 0.2] : [list 0.2 1.0]}]
    set index 0
    foreach name $names {
        set along [expr {$start + $direction * $index * $pitch}]
        # place_pin centres the shape on the location, so the location sits
        # half a pin length inside the die edge.
        switch -- $edge {
            west  { set location [list 0.5 $along] }
            south { set location [list $along 0.5] }
            notch { set location [list $along [expr {$::die_corner_y - 0.5}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Big-wheel frame on the west edge, each sector at its channel's mouth with
# candidate 0 of the sector at the north end.
set channel_a_low  [expr {$a1_y + $sram_height + $halo}]
set channel_a_high [expr {$a0_y - $halo}]
set channel_b_low  [expr {$y0 + $sram_height + $halo}]
set channel_b_high [expr {$b0_y - $halo}]
place_pin_row [bus_bits bw_frame 0 71] Metal3 west $channel_a_high $channel_a_low
place_pin_row [concat [bus_bits bw_frame 72 143] bw_strobe [bus_bits bw_bcid 0 11]] \
    Metal3 west $channel_b_high $channel_b_low

# Small-wheel frame on the notch's north-facing edge, segment 0 next to the
# concave corner, over the register cluster.
set cluster_x1 [expr {$pt_a0_x - $halo}]
place_pin_row [concat [bus_bits sw_frame 0 335] sw_strobe [bus_bits sw_bcid 0 11]] \
    Metal2 notch [expr {$corner_x + $margin_x + 2.0}] $cluster_x1

# South edge, west to east: test, core clock and reset, candidate output,
# fabric clock and reset, AHB-Lite. The stretch under the west column is
# left free because the lowest SRAM blocks its routing layers.
set south_names [concat test_mode scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7] \
    core_clk core_rst_n cand_strobe cand_error [bus_bits cand_bcid 0 11] [bus_bits cand_frame 0 75] \
    hclk hresetn ahb_sel ahb_write ahb_ready ahb_readyout ahb_resp [bus_bits ahb_trans 0 1] \
    [bus_bits ahb_size 0 2] [bus_bits ahb_addr 0 15] [bus_bits ahb_wdata 0 31] [bus_bits ahb_rdata 0 31]]
place_pin_row $south_names Metal2 south $corridor_x0 [expr {$x1 - 20.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 5 "pins without a place: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
report_stage 2_1_floorplan
save_stage 2_1_floorplan
