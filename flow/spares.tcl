# ============================================================================
# spares.tcl : spare cell banks placed on a grid
# ============================================================================
source [file dirname [info script]]/common.tcl

load_stage 2_3_pdn.odb 2_3_pdn.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bank contents
# ----------------------------------------------------------------------------
# The flops go in one row and the gates with the bank's tie cell in the row
# above. Every input is tied high, which also holds the flops' reset off.
set flop_row {
    flop0 sg13g2_sdfrbpq_1
    flop1 sg13g2_sdfrbpq_1
}
set gate_row {
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    and2  sg13g2_and2_1
    or2   sg13g2_or2_1
    xor2  sg13g2_xor2_1
    mux2  sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    buf   sg13g2_buf_2
    tie   sg13g2_tiehi
}

# ----------------------------------------------------------------------------
# Regions and grids
# ----------------------------------------------------------------------------
# Each region is a box between macro halos, found from the placed SRAMs, so
# that no bank lands in a halo, the corridor or the small-wheel input strip.
# Columns and rows set each region's share, which follows its logic.
proc macro_box {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 500 "SRAM $name not found"
    }
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($::dbu)}
    }]
}

set halo 40.0
set strip_depth 200.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
lassign [macro_box u_win_b1.u_sram] b1_x0 b1_y0 b1_x1 b1_y1
lassign [macro_box u_win_b0.u_sram] b0_x0 b0_y0 b0_x1 b0_y1
lassign [macro_box u_win_a1.u_sram] a1_x0 a1_y0 a1_x1 a1_y1
lassign [macro_box u_win_a0.u_sram] a0_x0 a0_y0 a0_x1 a0_y1
lassign [macro_box u_pt_a0.u_sram] pa0_x0 pa0_y0 pa0_x1 pa0_y1
lassign [macro_box u_pt_b0.u_sram] pb0_x0 pb0_y0 pb0_x1 pb0_y1

# The corridor is the placement blockage that the floorplan lays between
# the west column's halo and the notch's corner.
set corridor {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        set corridor [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
if {[llength $corridor] != 2} {
    utl::error FLW 501 "no corridor blockage found"
}
lassign $corridor corridor_x0 corridor_x1
set strip_x1 [expr {$pa0_x0 - $halo}]
set notch_y  $pa0_y1

# Region name, box and grid (columns, rows)
set regions [list \
    a [list $core_x0 [expr {$a1_y1 + $halo}] $corridor_x0 [expr {$a0_y0 - $halo}]] {8 2} \
    b [list $core_x0 [expr {$b1_y1 + $halo}] $corridor_x0 [expr {$b0_y0 - $halo}]] {8 2} \
    r [list $corridor_x1 $core_y0 $core_x1 [expr {$pb0_y0 - $halo}]] {6 2} \
    s [list $corridor_x1 [expr {$pb0_y0 - $halo}] $strip_x1 [expr {$notch_y - $strip_depth}]] {1 3} \
    p [list $strip_x1 [expr {$pb0_y1 + $halo}] $core_x1 [expr {$pa0_y0 - $halo}]] {2 1}]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {y x0 x1} {
    foreach item [dict get $::rows $y] {
        lassign $item row_x0 row_x1 orient
        if {$row_x0 <= $x0 && $x1 <= $row_x1} {
            return $orient
        }
    }
    return ""
}

proc row_width {cells} {
    set width 0
    foreach {name master} $cells {
        incr width [[$::db findMaster $master] getWidth]
    }
    return $width
}

set bank_width [expr {max([row_width $flop_row], [row_width $gate_row])}]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
set tie_masters [dict create sg13g2_tiehi L_HI]
set clock_net [[$block findBTerm core_clk] getNet]
set placed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend placed_boxes [$inst getBBox]
    }
}

proc place_row {prefix cells x y orient} {
    set made {}
    foreach {name master} $cells {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        dict set made $name $inst
    }
    return $made
}

set listing [open $reports/spare_cells.txt w]
puts $listing [format "%-22s %-18s %10s %10s %s" cell master x_um y_um orient]
set summary {}
set bank_count 0
set cell_count 0
foreach {region box grid} $regions {
    lassign $box x0 y0 x1 y1
    lassign $grid columns grid_rows
    set pitch_x [expr {($x1 - $x0) / $columns}]
    set pitch_y [expr {($y1 - $y0) / $grid_rows}]
    set banks 0
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set center_x [expr {$x0 + ($column + 0.5) * $pitch_x}]
            set center_y [expr {$y0 + ($row + 0.5) * $pitch_y}]
            set bank_x [expr {int(round(($center_x * $dbu - $bank_width / 2.0) / $site_width)) * $site_width}]

            # Flop row: the last row starting at or below the grid point
            set flop_y ""
            foreach y $row_ys {
                if {$y <= $center_y * $dbu} {
                    set flop_y $y
                }
            }
            set index [lsearch -exact $row_ys $flop_y]
            set gate_y [lindex $row_ys [expr {$index + 1}]]
            set flop_orient [row_at $flop_y $bank_x [expr {$bank_x + $bank_width}]]
            set gate_orient [row_at $gate_y $bank_x [expr {$bank_x + $bank_width}]]
            if {$flop_y eq "" || $gate_y eq "" || $flop_orient eq "" || $gate_orient eq ""} {
                utl::error FLW 502 [format "no pair of rows for a bank at (%.2f, %.2f) in region %s" \
                    $center_x $center_y $region]
            }

            set prefix [format "spare_%s%02d" $region $banks]
            set cells [dict merge \
                [place_row $prefix $flop_row $bank_x $flop_y $flop_orient] \
                [place_row $prefix $gate_row $bank_x $gate_y $gate_orient]]

            # Inputs tied high, clocks on the free core_clk tree, outputs open.
            # The scan pins are stitched with the other flops after placement.
            set tie_net [odb::dbNet_create $block ${prefix}_high]
            [[dict get $cells tie] findITerm L_HI] connect $tie_net
            dict for {name inst} $cells {
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {![$iterm isInputSignal] || $pin in {SCD SCE}} {
                        continue
                    }
                    if {$pin eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
            }
            $tie_net setDoNotTouch 1

            dict for {name inst} $cells {
                set inst_box [$inst getBBox]
                foreach other $placed_boxes {
                    if {[$inst_box xMin] < [$other xMax] && [$other xMin] < [$inst_box xMax]
                            && [$inst_box yMin] < [$other yMax] && [$other yMin] < [$inst_box yMax]} {
                        utl::error FLW 503 "[$inst getName] overlaps a placed cell or macro"
                    }
                }
                lappend placed_boxes $inst_box
                puts $listing [format "%-22s %-18s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {[$inst_box xMin] / double($dbu)}] [expr {[$inst_box yMin] / double($dbu)}] [$inst getOrient]]
                incr cell_count
            }
            incr banks
        }
    }
    lappend summary [format "%-6s %8.2f %8.2f %8.2f %8.2f  %d x %d  %3d banks" $region $x0 $y0 $x1 $y1 \
        $columns $grid_rows $banks]
    incr bank_count $banks
}
close $listing
global_connect

# Gates and tie cells are never sized, buffered or removed. The flops stay
# open: the tree builder cannot connect a do-not-touch sink, and hold repair
# stops (RSZ-3009) where it cannot buffer a do-not-touch scan input.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

set report [open $reports/spares.txt w]
puts $report [format "%-6s %8s %8s %8s %8s  %-5s  %s" region x0_um y0_um x1_um y1_um grid banks]
puts $report [join $summary "\n"]
puts $report "$bank_count banks, $cell_count cells, [expr {2 * $bank_count}] of them flops"
close $report
utl::info FLW 504 "$bank_count spare banks of [expr {$cell_count / $bank_count}] cells placed"

report_stage 2_4_spares
save_stage 2_4_spares
