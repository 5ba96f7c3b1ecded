# ============================================================================
# clock_tree_report.tcl : insertion delay and skew of each clock domain
# ============================================================================
# Runs one corner a session, so that no figure mixes the slow and fast views.
foreach name {CLOCK_DB CLOCK_CORNER CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set report   $::env(CLOCK_REPORT)

set domains       {core_clk hclk}
set max_insertion 2.7
set max_skew      0.6
if {[info exists ::env(CLOCK_DOMAINS)]} {
    set domains $::env(CLOCK_DOMAINS)
}
if {[info exists ::env(MAX_INSERTION_NS)]} {
    set max_insertion $::env(MAX_INSERTION_NS)
}
if {[info exists ::env(MAX_SKEW_NS)]} {
    set max_skew $::env(MAX_SKEW_NS)
}

set sdc [file rootname $database].sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    set sdc $::env(CLOCK_SDC)
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# Cell views as sign-off reads them, from the flow's platform
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch -- $corner {
    slow {
        set cell_view sg13g2_stdcell_slow_1p08V_125C
        set sram_view slow_1p08V_125C
        set wire_scale 1.12
    }
    fast {
        set cell_view sg13g2_stdcell_fast_1p32V_m40C
        set sram_view fast_1p32V_m55C
        set wire_scale 0.88
    }
    default {
        puts "FAIL  unknown corner $corner"
        exit 1
    }
}
set libraries [list $stdcell_dir/$cell_view.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    lappend libraries $sram_dir/${macro}_$sram_view.lib
}
foreach file [concat $libraries [list $database $sdc]] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}
foreach library $libraries {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Database, clocks and parasitics
# ----------------------------------------------------------------------------
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion delay is a physical figure, so the derates of the SDC are taken
# off and every sink has one arrival.
unset_timing_derate

# Wire capacitance is scaled as sign-off scales it at each corner.
if {$spef ne "" && [file exists $spef]} {
    set scaled [file rootname $report]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $wire_scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $wire_scale PF\$" $scaled}]} {
        puts "FAIL  no capacitance unit line in $spef"
        exit 1
    }
    read_spef $scaled
    file delete $scaled
    set parasitics "extracted ([file tail $spef], capacitance x$wire_scale)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Sinks of each domain
# ----------------------------------------------------------------------------
set failures {}
set rows {}
foreach domain $domains {
    if {[llength [get_clocks -quiet $domain]] == 0} {
        lappend failures "clock $domain is not defined in $sdc"
        continue
    }
    set sinks [all_registers -clock $domain -clock_pins]
    if {[llength $sinks] == 0} {
        lappend failures "$domain reaches no sink"
        continue
    }
    set earliest ""
    set latest   ""
    set macros   0
    set macro_arrivals {}
    set missing  0
    foreach pin $sinks {
        set name [get_full_name $pin]
        set clocked($name) $domain
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            incr missing
            continue
        }
        if {[get_property $pin lib_pin_name] eq "A_CLK"} {
            incr macros
            lappend macro_arrivals $early $late
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late $name]
        }
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early $name]
        }
    }
    if {$missing > 0} {
        lappend failures "$domain has $missing sinks without a clock arrival"
    }
    if {$latest eq ""} {
        continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set verdict pass
    if {$insertion > $max_insertion} {
        lappend failures [format "%s insertion delay %.3f ns over %.2f ns at %s" $domain $insertion $max_insertion [lindex $latest 1]]
        set verdict FAIL
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s skew %.3f ns over %.2f ns, from %s to %s" $domain $skew $max_skew \
            [lindex $earliest 1] [lindex $latest 1]]
        set verdict FAIL
    }
    set macro_range "-"
    if {$macros > 0} {
        set macro_arrivals [lsort -real $macro_arrivals]
        set macro_range [format "%.3f-%.3f" [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
    }
    lappend rows [list $domain [llength $sinks] $macros [lindex $earliest 0] $insertion $skew $verdict \
        [lindex $earliest 1] [lindex $latest 1] $macro_range]
}

# A register clock pin outside every domain has lost its clock.
set detached {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![info exists clocked($name)] && [get_property $pin lib_pin_name] ne "A_BIST_CLK"} {
        lappend detached $name
    }
}
if {[llength $detached] > 0} {
    lappend failures "[llength $detached] register clock pins outside every domain, such as [lindex $detached 0]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
puts $out "Clock tree, $corner corner ($cell_view), [file tail $database], parasitics $parasitics"
puts $out [format "Limits: insertion delay %.2f ns, skew %.2f ns" $max_insertion $max_skew]
puts $out ""
puts $out [format "%-10s %6s %6s %10s %10s %8s %14s  %s" domain sinks macros "min (ns)" "max (ns)" "skew" "macros (ns)" result]
foreach row $rows {
    lassign $row domain count macros early late skew verdict first last macro_range
    puts $out [format "%-10s %6d %6d %10.3f %10.3f %8.3f %14s  %s" $domain $count $macros $early $late $skew \
        $macro_range $verdict]
}
puts $out ""
foreach row $rows {
    lassign $row domain count macros early late skew verdict first last
    puts $out [format "%-10s earliest %s" $domain $first]
    puts $out [format "%-10s latest   %s" $domain $last]
}
foreach failure $failures {
    puts $out "FAIL  $failure"
}
if {[llength $failures] == 0} {
    puts $out "clock_tree_report $corner: pass"
} else {
    puts $out "clock_tree_report $corner: [llength $failures] failures"
}
close $out

set text [open $report r]
puts [read $text]
close $text
if {[llength $failures] > 0} {
    exit 1
}
