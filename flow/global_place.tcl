# ============================================================================
# global_place.tcl : global placement
# ============================================================================
source [file dirname [info script]]/common.tcl

load_stage 2_4_spares.odb 2_4_spares.sdc

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Timing-driven placement works here while the scan inputs are still open.
# Once chains are stitched it must be tried again, since it failed with scan
# on this kit before.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven \
    -pad_left 1 -pad_right 1

# Sector A's match array stays where the placer puts it. Pulling the part
# south of the notch corner north into channel A (run 017's record) strung
# the best-segment logic over 470 um of the channel, and its first repair
# round took 8,742 s; the narrower notch alone leaves 612 nets across the
# corner line at the tree, against 686 before.

estimate_parasitics -placement

# Every endpoint must be timed by some constraint. The scan inputs of the
# flip-flops are the one exception until the chains are stitched in 3_2.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set scan_pins 0
set others {}
foreach line [split $messages "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> pin]} {
        continue
    }
    if {[regexp {/(SCD|SCE)$} $pin]} {
        incr scan_pins
    } else {
        lappend others $pin
    }
}
utl::info FLW 33 "$scan_pins scan inputs wait for chain stitching"
if {[llength $others] > 0} {
    utl::error FLW 32 "[llength $others] unconstrained endpoints, such as [lindex $others 0]"
}

report_stage 3_1_global_place
save_stage 3_1_global_place
