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

# Nets named by the markers of a report
proc route_marker_nets {report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "*srcs:*" $line]} {
            foreach word [lrange [split [string trim $line] " "] 1 end] {
                if {[string match "net:*" $word]} {
                    lappend names [string range $word 4 end]
                }
            }
        }
    }
    close $file
    return [lsort -unique $names]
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
        # From the third pass on, the marked nets lose their wires and are routed afresh from their
        # guides. An ECO's sizing round once left 43 markers through three passes, where the
        # router kept repairing the same wires in place.
        if {$pass >= 3} {
            set block [ord::get_db_block]
            set cleared 0
            foreach name [route_marker_nets $report] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
            puts "detailed route pass $pass: wires of $cleared marked nets cleared"
        }
        detailed_route -output_drc $report -verbose 1 {*}$limit
        set markers [route_markers $report]
        puts "detailed route pass $pass: $markers markers"
        if {$markers == 0} {
            break
        }
    }
    return $markers
}
