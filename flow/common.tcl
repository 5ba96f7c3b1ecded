# ============================================================================
# common.tcl : libraries, threads and reports for every stage
# ============================================================================
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports  $build/reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc read_libraries {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    foreach lib [concat [list $::env(LIB_SLOW)] $::env(SRAM_LIBS_SLOW)] {
        read_liberty $lib
    }
}


# A name in the SDC that matches nothing is an error here, so that a stale
# constraint stops the flow instead of leaving paths unconstrained.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $messages]
    if {[llength $misses] > 0} {
        utl::error FLW 1 "[llength $misses] names in $sdc match nothing"
    }
}

# From chain stitching on, stages read the flow's own SDC, which frees the
# test inputs so that repair sees the shift paths.
set flow_sdc [file normalize [file join [file dirname [info script]] slc_flow.sdc]]

# Stages from the clock tree on repair setup at the slow corner and hold at
# both, so they load the fast Liberty of the cells and SRAMs as well.
proc load_stage {odb sdc {corners slow}} {
    if {$corners eq "slow"} {
        foreach lib [concat [list $::env(LIB_SLOW)] $::env(SRAM_LIBS_SLOW)] {
            read_liberty $lib
        }
    } else {
        define_corners slow fast
        foreach lib [concat [list $::env(LIB_SLOW)] $::env(SRAM_LIBS_SLOW)] {
            read_liberty -corner slow $lib
        }
        foreach lib [concat [list $::env(LIB_FAST)] $::env(SRAM_LIBS_FAST)] {
            read_liberty -corner fast $lib
        }
    }
    read_db $::build/$odb
    read_constraints [file join $::build $sdc]
    source $::platform/setRC.tcl
    set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
}

# ----------------------------------------------------------------------------
# Routing capacity
# ----------------------------------------------------------------------------
# GRT_ADJUSTMENTS holds the share of tracks that global routing leaves free
# on Metal2 to Metal5, for pin access and the detailed router.
proc set_routing_capacity {} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {stage {corners slow}} {
    utl::redirectFileBegin $::reports/${stage}_timing.txt
    puts "Stage $stage, corners $corners"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    if {[llength $corners] > 1} {
        foreach corner $corners {
            puts "Corner $corner"
            report_checks -path_delay max -scenes $corner -format slack_only -digits 3
            report_checks -path_delay min -scenes $corner -format slack_only -digits 3
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3
    report_checks -path_delay min -group_path_count 5 -digits 3
    utl::redirectFileEnd

    utl::redirectFileBegin $::reports/${stage}_area.txt
    report_design_area
    report_cell_usage
    utl::redirectFileEnd
}

# The SDC travels unchanged from stage to stage, so each checkpoint carries
# the file that the constraint authors wrote.
proc save_stage {stage} {
    write_db $::build/$stage.odb
    file copy -force $::build/1_synth.sdc $::build/$stage.sdc
}
