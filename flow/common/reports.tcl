# ============================================================
# reports.tcl   Stage figures: cells, area, threshold mix, timing
# ============================================================

# Cell counts and areas by kind, from the database
proc stage_figures {} {
    set block [ord::get_db_block]
    set figures [dict create cells 0 registers 0 macros 0 taps 0 cell_area 0.0 macro_area 0.0 \
        vt_R 0 vt_L 0 vt_SL 0 scan_flops 0 buffers 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            dict incr figures macros
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr figures taps
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        dict incr figures cells
        dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $name]} {
            dict incr figures registers
        }
        if {[string match SDFH* $name]} {
            dict incr figures scan_flops
        }
        if {[regexp {^(BUF|HB)} $name]} {
            dict incr figures buffers
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            dict incr figures vt_$vt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set die [$block getDieArea]
    dict set figures die_w [ord::dbu_to_microns [$die dx]]
    dict set figures die_h [ord::dbu_to_microns [$die dy]]
    dict set figures core_area $core_area
    dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures macro_area]) / $core_area}]
    dict set figures free_utilization [expr {100.0 * [dict get $figures cell_area] / ($core_area - [dict get $figures macro_area])}]
    dict set figures slvt_pct [expr {100.0 * [dict get $figures vt_SL] / max(1, [dict get $figures cells])}]
    return $figures
}

# Figures, worst paths and checks of one stage, into OUT/STAGE.*
proc report_stage {stage {timed 1}} {
    global out
    set figures [stage_figures]
    if {$timed} {
        dict set figures wns_ps [format %.1f [sta::worst_slack -max]]
        dict set figures tns_ps [format %.1f [sta::total_negative_slack -max]]
        dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
        dict set figures hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
        dict set figures hold_violations [sta::endpoint_violation_count min]
    }

    set metrics [open $out/$stage.metrics w]
    dict for {key value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.3f $value]
        }
        puts $metrics "$key $value"
        puts [format "%-18s %s" $key $value]
    }
    close $metrics

    if {$timed} {
        report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
            -fields {slew cap input_pins fanout} -digits 1 > $out/${stage}_setup.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_drv.rpt
        if {[info exists ::env(REPORT_HOOK)]} {
            source $::env(REPORT_HOOK)
        }
    }
}

# Insertion delay of the register clock pins at each corner, midway between early and late as the
# port budgets take it (the sign-off procedures that the constraints source give the arrivals),
# and the clock pins of macros.
proc report_insertion {clock stage} {
    global out
    set report [open $out/${stage}_insertion.rpt w]
    puts $report [format "%-8s %8s %8s %8s %8s %8s" corner sinks mean min max spread]
    set sinks [::clock_arrival::sinks $clock]
    dict for {corner pins} $sinks {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] $mean $low $high \
            [expr {$high - $low}]]
    }
    puts $report ""
    dict for {corner pins} $sinks {
        set ranked [lsort -real -stride 2 -index 1 $pins]
        foreach {pin time} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
            puts $report [format "%-8s %-60s %8.1f" $corner [get_full_name $pin] $time]
        }
    }
    puts $report ""
    dict for {corner pins} $sinks {
        dict for {pin time} $pins {
            if {[get_property [$pin instance] ref_name] in $::macro_masters} {
                puts $report [format "%-8s %-60s %8.1f %+7.1f" $corner [get_full_name $pin] $time \
                    [expr {$time - [tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]]
            }
        }
    }
    close $report
    puts [exec cat $out/${stage}_insertion.rpt]
}
