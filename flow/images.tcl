# ============================================================================
# images.tcl : picture inputs of a placed stage
# ============================================================================
# Runs in the GUI binary without a display, because the RUDY heat map is
# only filled there.
set build  $::env(FLOW_BUILD)
set stage  $::env(IMAGE_STAGE)
read_db $build/$stage.odb

write_def $build/images/$stage.def
gui::dump_heatmap RUDY $build/images/${stage}_rudy.csv

# Small-wheel input registers, candidate output registers and spare cells
# are drawn in colours of their own, to show where the pin-move revision's
# paths start and where the spares sit.
set small_wheel "align\[^.\]*\\.([join $::env(SMALL_WHEEL_REGS) |])\\M"
set output      {^u_rank\.cand_\w+(\\?\[\d+\\?\])?_reg$}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells [open $build/images/${stage}_cells.csv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    set kind cell
    if {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        if {[regexp $small_wheel [$inst getName]]} {
            set kind small_wheel
        } elseif {[regexp $output [$inst getName]]} {
            set kind output
        }
    }
    set box [$inst getBBox]
    puts $cells [format "%.3f,%.3f,%.3f,%.3f,%s" [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}] $kind]
}
close $cells
exit
