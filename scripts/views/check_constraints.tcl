# ============================================================================
# check_constraints.tcl : standalone SDC read back at the slow corner
# ============================================================================
source [file join [file dirname [info script]] inputs.tcl]
require_settings {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_SLACK LIB_SLOW SRAM_LIBS_SLOW} {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_SLACK}
set file [open $::env(CHECK_SLACK) r]
set expected [read $file]
close $file
if {![dict exists $expected setup] || ![dict exists $expected hold]} {
    puts "FAIL  no setup and hold slack in $::env(CHECK_SLACK)"
    exit 1
}

foreach library [concat [list $::env(LIB_SLOW)] $::env(SRAM_LIBS_SLOW)] {
    read_liberty $library
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*$} $messages]
if {[llength $complaints] > 0} {
    puts "FAIL  reading $::env(CHECK_SDC) gave [llength $complaints] warnings or errors:"
    puts [join [lrange $complaints 0 9] \n]
    exit 1
}

set tolerance 0.001
set failed 0
foreach side {setup hold} limit {max min} {
    set slack [sta::worst_slack -$limit]
    set original [dict get $expected $side]
    set apart [expr {abs($slack - $original)}]
    puts [format "%-5s %9.4f ns read back, %9.4f ns from the mode SDC, %.3f ps apart" \
        $side $slack $original [expr {$apart * 1000}]]
    if {$apart > $tolerance} {
        set failed 1
    }
}
if {$failed} {
    puts "FAIL  $::env(CHECK_SDC) does not give the mode SDC's slack within [expr {$tolerance * 1000}] ps"
    exit 1
}
