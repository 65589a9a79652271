# ============================================================
# clock_ports.tcl   Forwarded clocks fed from the padded trunk
# ============================================================

# The forwarded clocks leave the root net, where they would arrive some 450 ps ahead of the
# registers. Each port gets a chain of cells of its own, spread evenly from beside the trunk to
# beside the port, so that no stretch of wire is longer than the slew limit allows, fed from the padding or ungated tree net near the trunk whose arrival, plus what those cells and
# their wire add, lies nearest to the registers' mean. The first fit from the first padding net
# measures the addition, up to the output of the cell beside the port.
proc feed_forwarded_clocks {ports padding cells target corner reach} {
    set block [ord::get_db_block]
    set trunk [pin_centre [[lindex $padding 0] findITerm Y]]

    # Taps: the padding nets and the nets of the ungated tree below them, reached through buffers
    # alone, driven within reach of the trunk. A net behind a clock gate would forward a gated clock.
    set nets [lmap inst $padding {[$inst findITerm Y] getNet}]
    set limit [ord::microns_to_dbu $reach]
    set queue [list [lindex $nets end]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL" || $next in $seen || $next in $nets} {
                continue
            }
            lappend seen $next
            lappend queue $next
            lassign [pin_centre [$inst findITerm Y]] x y
            if {abs($x - [lindex $trunk 0]) + abs($y - [lindex $trunk 1]) <= $limit} {
                lappend nets $next
            }
        }
    }
    set index 0
    foreach port_name $ports {
        set port [$block findBTerm $port_name]
        if {$port eq "NULL"} {
            error "clock: no port $port_name"
        }
        # The root net may carry the port's name from synthesis; it is renamed, so that no reader of
        # the netlist takes the port for a second driver of the root.
        set root [$port getNet]
        $port disconnect
        if {$root ne "NULL" && [$root getName] eq $port_name} {
            $root rename "${port_name}_root"
        }

        set box [$port getBBox]
        lassign $trunk trunk_x trunk_y
        set steps [expr {[llength $cells] - 1}]
        set places {}
        for {set step 0} {$step <= $steps} {incr step} {
            lappend places [list [expr {round($trunk_x + ([$box xMin] - $trunk_x) * $step / double($steps))}] \
                [expr {round($trunk_y + ([$box yMin] - $trunk_y) * $step / double($steps))}]]
        }
        set feed ""
        set cells_made {}
        foreach cell $cells place $places {
            set name "clkbuf_port_${index}_[llength $cells_made]"
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            if {$feed ne ""} {
                [$inst findITerm A] connect $feed
            }
            [$inst findITerm Y] connect $net
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            lappend cells_made $inst
            set feed $net
        }
        $port connect $feed
        set first [[lindex $cells_made 0] findITerm A]
        incr index

        # First fit from the first padding net
        set tap [lindex $nets 0]
        $first connect $tap
        detailed_placement
        estimate_parasitics -placement
        set last "[[lindex $cells_made end] getName]/Y"
        set added [expr {[clock_arrival $last $corner] - [clock_arrival [net_driver $tap] $corner]}]

        set best $tap
        set best_gap ""
        foreach candidate $nets {
            set gap [expr {abs([clock_arrival [net_driver $candidate] $corner] + $added - $target)}]
            if {$best_gap eq "" || $gap < $best_gap} {
                set best $candidate
                set best_gap $gap
            }
        }
        $first disconnect
        $first connect $best
        puts [format "clock: port %s fed from %s through %s, target %.1f ps, off by %.1f ps" $port_name \
            [$best getName] $cells $target $best_gap]
    }
}
