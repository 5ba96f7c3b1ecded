# ============================================================================
# views.tcl : three corners and extracted parasitics of a routed database
# ============================================================================
# Sourced after common.tcl by the stages on the routed block.

# Wire capacitance at each corner against the nominal extraction. The slow
# corner takes 12% more and the fast one 12% less, as sign-off reads them;
# resistance stays nominal.
set ::parasitic_scale {slow 1.12 typ 1.00 fast 0.88}

proc corner_libraries {corner} {
    switch $corner {
        slow { return [concat [list $::env(LIB_SLOW)] $::env(SRAM_LIBS_SLOW)] }
        typ  { return [concat [list $::env(LIB_TYP)] $::env(SRAM_LIBS_TYP)] }
        fast { return [concat [list $::env(LIB_FAST)] $::env(SRAM_LIBS_FAST)] }
    }
    utl::error FLW 100 "unknown corner $corner"
}

# Slow for setup, typical for the clock-pin slew limit, fast for hold.
proc load_routed_stage {odb sdc} {
    define_corners slow typ fast
    foreach corner {slow typ fast} {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build/$odb
    read_constraints [file join $::build $sdc]
    source $::platform/setRC.tcl
    set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
}

# Extracts the saved database ($stage.odb) in a child session into
# $stage.spef and reads the parasitics back at each loaded corner.
set ::extract_script [file join [file dirname [info script]] extract.tcl]
# The repair sizes the nets it changes by the placement estimate. On 455
# routed nets of run 017 sign-off's extraction read 1.17 times the wire
# capacitance of that estimate at the slow corner, 1.12 of it sign-off's
# corner scale. The estimate's wire capacitance is therefore scaled per
# corner as sign-off scales the extraction; a round that repaired to
# +0.10 ns read -0.16 to -0.21 ns once routed without it.
proc scale_wire_estimate {} {
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} \
            [exec cat $::platform/setRC.tcl] -> wire_r wire_c]} {
        utl::error FLW 239 "no signal wire RC in $::platform/setRC.tcl"
    }
    foreach corner {slow typ fast} {
        set_wire_rc -corner $corner -signal -resistance $wire_r \
            -capacitance [expr {$wire_c * [dict get $::parasitic_scale $corner]}]
    }
}

proc read_extracted {stage {corners {slow typ fast}}} {
    set raw $::build/$stage.spef
    set ::env(EXTRACT_ODB) $::build/$stage.odb
    set ::env(EXTRACT_SPEF) $raw
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $::extract_script \
            > $::build/logs/${stage}_extract.log 2>@1} message]} {
        utl::error FLW 101 "extraction of $stage failed: $message (logs/${stage}_extract.log)"
    }
    if {![file exists $raw]} {
        utl::error FLW 102 "extraction of $stage wrote no SPEF"
    }
    foreach corner $corners {
        set scale [dict get $::parasitic_scale $corner]
        set spef $::build/${stage}_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $spef
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
            utl::error FLW 103 "no capacitance unit line in $raw"
        }
        read_spef -corner $corner $spef
        file delete $spef
    }

    # The port budgets' reference registers are chosen when the SDC is read,
    # by their clock arrival. Sign-off reads it with the parasitics loaded,
    # so it is read again here; read before them, the choice moved the port
    # paths' slack by 10 ps (run 008).
    read_constraints $::flow_sdc
}
