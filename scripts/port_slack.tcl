# ============================================================================
# port_slack.tcl : worst slack at the block ports and frame registers
# ============================================================================
# One corner a session, on sign-off's parasitics of that corner:
#   PORT_DB      final database
#   PORT_SPEF    sign-off's SPEF of the corner
#   PORT_SDC     the revision's functional SDC
#   PORT_CORNER  slow (setup) or fast (hold)
#   LIB_SLOW, SRAM_LIBS_SLOW or LIB_FAST, SRAM_LIBS_FAST
# Prints one line for sw_*, one for cand_* and one for the D pins of the
# cand_frame registers, which the slot-order revision rewires, each with
# its worst path's ends. The figures stand beside sign-off's, whose slack items name only
# each mode's and corner's worst path; they judge nothing.
source [file join [file dirname [info script]] views inputs.tcl]
require_settings {PORT_DB PORT_SPEF PORT_SDC PORT_CORNER} {PORT_DB PORT_SPEF PORT_SDC}

switch $::env(PORT_CORNER) {
    slow { set libraries [concat [list $::env(LIB_SLOW)] $::env(SRAM_LIBS_SLOW)]; set delay max; set check setup }
    fast { set libraries [concat [list $::env(LIB_FAST)] $::env(SRAM_LIBS_FAST)]; set delay min; set check hold }
    default { puts "FAIL  PORT_CORNER is slow or fast, not $::env(PORT_CORNER)"; exit 1 }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

proc worst {label delay from to} {
    if {$from ne ""} {
        set paths [find_timing_paths -path_delay $delay -from $from -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $delay -to $to -group_path_count 1]
    }
    if {[llength $paths] != 1} {
        puts "FAIL  no timed path for $label"
        exit 1
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

lassign [worst sw_* $delay [get_ports sw_*] ""] slack start end
puts [format "sw_*   %s %s: %+.3f ns, %s to %s" $check $::env(PORT_CORNER) $slack $start $end]
lassign [worst cand_* $delay "" [get_ports cand_*]] slack start end
puts [format "cand_* %s %s: %+.3f ns, %s to %s" $check $::env(PORT_CORNER) $slack $start $end]
lassign [worst "cand_frame registers" $delay "" [get_pins u_rank.cand_frame*_reg/D]] slack start end
puts [format "frame  %s %s: %+.3f ns, %s to %s" $check $::env(PORT_CORNER) $slack $start $end]
