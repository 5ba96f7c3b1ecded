# ============================================================================
# check_models.tcl : clock-to-output of the three timing models
# ============================================================================
source [file join [file dirname [info script]] inputs.tcl]
require_settings {MODEL_SLOW MODEL_TYP MODEL_FAST MODEL_REPORT} {MODEL_SLOW MODEL_TYP MODEL_FAST}

# Clock-to-output is read at the first load of each table (1 fF), so the
# figure is the block's own and holds no load of the top.
proc clock_to_output {file} {
    set arcs [dict create]
    set pin ""
    set related ""
    set type ""
    set table ""
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set table ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {$table ne "" && [regexp {^\s*values\("([^",]+)} $line -> first]} {
            if {$type in {rising_edge falling_edge}} {
                dict set arcs [list $pin $related $table] $first
            }
            set table ""
        }
    }
    close $channel
    return $arcs
}

set figures [dict create]
foreach corner {slow typ fast} {
    set arcs [clock_to_output $::env(MODEL_[string toupper $corner])]
    if {[dict size $arcs] == 0} {
        puts "FAIL  no clock-to-output arcs in $::env(MODEL_[string toupper $corner])"
        exit 1
    }
    dict set figures $corner $arcs
}

# ----------------------------------------------------------------------------
# Fast against slow, arc by arc
# ----------------------------------------------------------------------------
set slow [dict get $figures slow]
set fast [dict get $figures fast]
set misses {}
dict for {arc value} $slow {
    if {![dict exists $fast $arc]} {
        lappend misses "$arc is missing from the fast model"
    } elseif {[dict get $fast $arc] >= $value} {
        lappend misses "$arc: [dict get $fast $arc] ns fast, $value ns slow"
    }
}
if {[dict size $fast] != [dict size $slow]} {
    lappend misses "[dict size $fast] arcs fast, [dict size $slow] slow"
}

set report [open $::env(MODEL_REPORT) w]
puts $report [format "%-6s %6s %10s %10s  %s" corner arcs min_ns max_ns "slowest arc"]
foreach corner {slow typ fast} {
    set arcs [dict get $figures $corner]
    set ranked [lsort -real -stride 2 -index 1 $arcs]
    puts $report [format "%-6s %6d %10.5f %10.5f  %s" $corner [dict size $arcs] \
        [lindex $ranked 1] [lindex $ranked end] [join [lindex $ranked end-1] { }]]
}
close $report

set channel [open $::env(MODEL_REPORT) r]
puts -nonewline [read $channel]
close $channel
if {[llength $misses] > 0} {
    puts "FAIL  [llength $misses] arcs are not faster in the fast model:"
    puts [join [lrange $misses 0 9] \n]
    file delete $::env(MODEL_REPORT)
    exit 1
}
