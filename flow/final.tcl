# ============================================================================
# final.tcl : fill cells, final database, DEF and netlist
# ============================================================================
source [file dirname [info script]]/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage 5_7_route_eco.odb $flow_sdc $corners

# ----------------------------------------------------------------------------
# Final utilization
# ----------------------------------------------------------------------------
# Cells and macros over the L-shaped core (the bounding box less the notch),
# as at the floorplan, before fill.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set notch_area 0.0
set die_x1 [[$block getDieArea] xMax]
set die_y1 [[$block getDieArea] yMax]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point x] > 0 && [$point x] < $die_x1 && [$point y] > 0 && [$point y] < $die_y1} {
        set notch_area [expr {($die_x1 - [$point x]) * ($die_y1 - [$point y]) / double($dbu * $dbu)}]
    }
}
if {$notch_area == 0.0} {
    utl::error FLW 90 "no notch in the die outline"
}
set l_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $notch_area}]
set out [open $reports/6_final_utilization.txt w]
puts $out [format "cells and macros %.1f um2, L-shaped core %.1f um2, utilization %.1f%%" \
    $cell_area $l_area [expr {100.0 * $cell_area / $l_area}]]
close $out

# Plain fill only, widest first to keep the count down. The kit's decap
# cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $build/6_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The saved database is extracted in a child session with sign-off's rules
# (views.tcl); 6_final.spef holds the nominal parasitics.
source [file join [file dirname [info script]] views.tcl]
read_extracted 6_final $corners
report_stage 6_final $corners

utl::redirectFileBegin $reports/6_final_clock_latency.txt
foreach corner $corners {
    puts "Corner $corner"
    report_clock_latency -scenes $corner -digits 3
}
utl::redirectFileEnd
