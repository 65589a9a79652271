# ============================================================
# routing.tcl   Detailed route repeated until the rules are met
# ============================================================

# Markers in a report of the router's checks
proc route_markers {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# A call that stops with markers left can often clear them when it starts again from its own
# wires, so the route is run again up to the given number of times. A level may bound each call's
# wall time (route_seconds in its settings), so that a route that does not close still ends.
proc detailed_route_clean {report passes} {
    set limit {}
    if {[info exists ::route_seconds]} {
        set limit [list -droute_time_limit $::route_seconds]
    }
    for {set pass 1} {$pass <= $passes} {incr pass} {
        detailed_route -output_drc $report -verbose 1 {*}$limit
        set markers [route_markers $report]
        puts "detailed route pass $pass: $markers markers"
        if {$markers == 0} {
            break
        }
    }
    return $markers
}
