# ============================================================================
# routing.tcl : global route with an overflow check
# ============================================================================
# Sourced by the routing stages, which have ::build and ::reports set.

# Global route of the whole block, cut off after 50 rounds. The congestion
# report file may hold edges of an earlier round, so the overflow is read
# from the router's final table; overflow above 'limit' stops the stage,
# and the database is kept under another name for a look.
proc route_without_overflow {name {limit 0}} {
    utl::teeStringBegin
    global_route -congestion_iterations 50 -congestion_report_file $::reports/${name}_congestion.rpt \
        -allow_congestion -verbose
    set messages [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> overflow]} {
        utl::error FLW 56 "no final congestion table in the global route's messages"
    }
    if {$overflow > $limit} {
        write_db $::build/${name}_overflow.odb
        utl::error FLW 54 "global route left $overflow units of overflow (reports/${name}_congestion.rpt)"
    }
    utl::info FLW 55 "$name: global route with $overflow units of overflow (limit $limit)"
}
