# ============================================================
# eco.tcl   Repair of the routed layout on extracted wires
# ============================================================

set corners {ss ff}
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl

read_db $out/route.odb

# One end judged out of reach must not end the repair of the others.
set_opt_config -close_reachable 1

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Where the level asks for it, each corner reads the extraction from a SPEF of its own, as in the
# finish stage and sign-off. An extraction kept in the session read hold at FF 8 ps better than both.
# The constraints are then read again, as sign-off does, so that the port delays count from the
# register nearest the mean on the extracted wires, and the SPEF once more for the loads they set.
proc extract_corners {} {
    global out platform corners
    if {![info exists ::eco_spef_corners]} {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        return
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/eco.spef
    foreach corner $corners {
        read_spef -corner $corner $out/eco.spef
    }
    read_sdc $::env(SDC)
    foreach corner $corners {
        read_spef -corner $corner $out/eco.spef
    }
}

extract_corners
report_insertion $clock_name eco_routed

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Routing spreads the gated branches of the tree further than the estimates showed, so a level that
# sets a skew for it has the routed tree evened out before the repair rounds. The router's own
# command for this stands in the tool layer.
if {[info exists eco_clock_skew]} {
    if {![info exists ::env(CLOCK_HOOK)]} {
        error "eco: no clock tree hook for eco_clock_skew"
    }
    source $::env(CLOCK_HOOK)
    extract_corners
    report_insertion $clock_name eco_clock
}

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Hold repair after routing. A level may free the delay cells here (eco_hold_cells), where plain
# buffers alone would take several cells for each end. The buffer limit stops a round without
# ending the stage: the ends left stand in the stage's report.
proc eco_repair_hold {} {
    global eco_hold_margin hold_buffer_percent
    if {[info exists ::eco_hold_cells]} {
        unset_dont_use $::eco_hold_cells
    }
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
        puts "eco: hold repair stopped: $message"
    }
    if {[info exists ::eco_hold_cells]} {
        set_dont_use $::eco_hold_cells
    }
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
# Only a layout that misses is touched. Changed cells are placed, their nets routed again by the
# incremental global route, and the detailed route then mends the wires around them.
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    if {[info exists repair_case_ports]} {
        unset_case_analysis [get_ports $repair_case_ports]
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        read_sdc $::env(SDC)
    } else {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    # Plain buffers only in the slice: there most misses sit at SRAM data pins, where one net feeds
    # the pins of two banks, which the weak delay cells cannot drive within the slew limit.
    eco_repair_hold
    detailed_placement
    check_placement
    global_route -end_incremental -verbose
    detailed_route_clean $out/eco_drc.rpt $route_passes
}

# ------------------------------------------------------------
# Sizing rounds
# ------------------------------------------------------------
# New buffers of the first round can land off the straight line of their path, and the router
# then takes their nets round other wires. The ends that still miss get their cells sized in
# place, with no new net and no change to the clock tree, and hold is repaired again.
if {[info exists eco_size_rounds]} {
    for {set round 1} {$round <= $eco_size_rounds} {incr round} {
        extract_corners
        set setup_slack [sta::worst_slack -max]
        set hold_slack  [sta::worst_slack -min]
        puts [format "eco: sizing round %d from setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
        if {$setup_slack >= 0 && $hold_slack >= 0} {
            break
        }
        global_route -start_incremental
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
            -skip_pin_swap -skip_last_gasp
        if {![info exists eco_size_hold] || $eco_size_hold} {
            eco_repair_hold
        }
        detailed_placement
        check_placement
        global_route -end_incremental -verbose
        detailed_route_clean $out/eco_drc.rpt $route_passes
    }
}

# ------------------------------------------------------------
# Scan shift hold
# ------------------------------------------------------------
# The rounds above see the functional mode only. In shift mode each chain runs from one register's
# output straight into the next one's scan input, with the derates of the whole tree between them,
# so a level that names its shift constraints has their hold repaired too. Setup in shift has
# the test clock's 10 ns and needs nothing. The functional constraints are read back after it.
if {[info exists eco_shift_sdc]} {
    read_sdc $eco_shift_sdc
    set shift_hold [sta::worst_slack -min]
    puts [format "eco: shift hold %.1f ps" $shift_hold]
    if {$shift_hold < 0} {
        global_route -start_incremental
        eco_repair_hold
        detailed_placement
        check_placement
        global_route -end_incremental -verbose
        detailed_route_clean $out/eco_drc.rpt $route_passes
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        puts [format "eco: shift hold after repair %.1f ps" [sta::worst_slack -min]]
    }
    read_sdc $::env(SDC)
}

# ------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------
# Sign-off reads setup a few ps worse than this stage, so a level may ask for a setup target
# (eco_vt_target, ps) that the ends below it reach by a faster threshold flavor of their cells:
# from the end backwards, each data cell goes from R to L or from L to SL, and the capture register
# last. A swap keeps the cell's footprint and pins, so no wire changes. A swap that takes the hold
# slack at the cell's outputs below eco_vt_hold_floor, or below what it was, is undone.
proc faster_flavor {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            set name [string map [list $from $to] $master]
            if {[llength [get_lib_cells -quiet */$name]]} {
                return $name
            }
        }
    }
    return ""
}

if {[info exists eco_vt_target]} {
    extract_corners
    set swaps 0
    for {set round 1} {$round <= 4} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $eco_vt_target]
        puts [format "eco: threshold round %d, %d ends below %.1f ps, setup %.1f ps" $round \
            [llength $paths] $eco_vt_target [sta::worst_slack -max]]
        set changed 0
        foreach path $paths {
            set end [get_property $path endpoint]
            set end_cell [$end instance]
            set steps {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin instance] ne "NULL" && [$pin is_driver]} {
                    set steps [linsert $steps 0 [list [$pin instance] $pin]]
                }
            }
            if {$end_cell ne "NULL"} {
                foreach pin [get_pins -of_objects [get_cells [get_full_name $end_cell]] -filter "direction==output"] {
                    lappend steps [list $end_cell $pin]
                }
            }
            foreach step $steps {
                lassign $step cell pin
                if {[get_property $end slack_max] >= $eco_vt_target} {
                    break
                }
                set master [get_property $cell ref_name]
                set register [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]
                if {($register && $cell ne $end_cell) || [regexp {^(ICG|fakeram)} $master]} {
                    continue
                }
                set flavor [faster_flavor $master]
                if {$flavor eq ""} {
                    continue
                }
                set floor [expr {min([get_property $pin slack_min], $eco_vt_hold_floor)}]
                if {$cell eq $end_cell} {
                    set floor [expr {min($floor, [get_property $end slack_min])}]
                }
                replace_cell $cell [lindex [get_lib_cells */$flavor] 0]
                set hold [get_property $pin slack_min]
                if {$cell eq $end_cell} {
                    set hold [expr {min($hold, [get_property $end slack_min])}]
                }
                if {$hold < $floor} {
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                    continue
                }
                incr swaps
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
    }
    puts [format "eco: %d threshold swaps, setup %.1f ps, hold %.1f ps" $swaps [sta::worst_slack -max] \
        [sta::worst_slack -min]]
}

# ------------------------------------------------------------
# Port register clocks
# ------------------------------------------------------------
# The port branch's leaves are fitted on estimates in the tree stage, and on the routed wires a
# few of them lie early. A leaf whose registers' clock at SS comes more than eco_port_clock_early
# ps before the mean of the port registers gets the next slower threshold flavor, which keeps its
# footprint and wires. The swap stays only if it brings the leaf nearer the mean. It comes after
# the repairs, since a changed clock ahead of them gave a different and worse repair (a first
# attempt of slice run 46: -83.8 ps into the sizing round against -24.9 ps).
proc leaf_arrival {leaf} {
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction==input"]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

if {[info exists eco_port_clock_early]} {
    extract_corners
    set port_registers [dict create]
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set cell [$pin instance]
        if {$cell ne "NULL" && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            dict set port_registers [get_full_name $cell] [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / [dict size $port_registers]}]
    set slowed 0
    foreach leaf [get_cells clkbuf_port_*] {
        set name [get_full_name $leaf]
        if {![regexp {^clkbuf_port_[0-9]+$} $name]} {
            continue
        }
        set before [leaf_arrival $name]
        if {$mean - $before <= $eco_port_clock_early} {
            continue
        }
        set master [get_property $leaf ref_name]
        set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
        if {$slower eq $master} {
            continue
        }
        replace_cell $leaf [lindex [get_lib_cells */$slower] 0]
        set after [leaf_arrival $name]
        if {abs($after - $mean) >= abs($before - $mean)} {
            replace_cell $leaf [lindex [get_lib_cells */$master] 0]
            continue
        }
        puts [format "eco: port leaf %s from %.1f to %.1f ps against a mean of %.1f ps" $name $before $after $mean]
        incr slowed
    }
    puts [format "eco: %d port leaves slowed, %d port registers" $slowed [dict size $port_registers]]
}

# ------------------------------------------------------------
# Slew on the extracted wires
# ------------------------------------------------------------
# The repairs above read the new wires by their global route, and the test enables are held by
# case analysis outside them, so a few long nets can end over the slew limit once routed. With the
# case ports free and the limit lowered to eco_slew_target, each net over it gets the smallest
# stronger buffer or inverter that brings its pins under the target on the same wires, and the
# changed cells are placed and routed again. A second round takes the nets that the new placement
# moved over the target.
proc stronger_cells {master} {
    if {![regexp {^(BUF|INV)x[0-9]+[a-z]*(_ASAP7_75t_.*)$} $master -> kind flavor]} {
        return {}
    }
    set sizes [dict get {BUF {4f 6f 8 10 12f} INV {3 4 5 6 8}} $kind]
    set cells {}
    foreach size $sizes {
        set name ${kind}x$size$flavor
        if {![llength [get_lib_cells -quiet */$name]]} {
            continue
        }
        if {[get_property [lindex [get_lib_cells */$name] 0] area] > [get_property [lindex [get_lib_cells */$master] 0] area]} {
            lappend cells $name
        }
    }
    return $cells
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

if {[info exists eco_slew_target]} {
    for {set round 1} {$round <= 2} {incr round} {
        extract_corners
        if {[info exists repair_case_ports]} {
            unset_case_analysis [get_ports $repair_case_ports]
        }
        set_max_transition $eco_slew_target [current_design]
        with_output_to_variable text {report_check_types -max_slew -violators}
        # The timer takes the lower of Liberty's and the constraints' limits, so a high one gives
        # Liberty's back.
        set_max_transition 1e9 [current_design]
        set nets [dict create]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
                dict set nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]] 1
            }
        }
        if {![dict size $nets]} {
            read_sdc $::env(SDC)
            break
        }
        global_route -start_incremental
        set resized 0
        set left 0
        foreach net_name [dict keys $nets] {
            set net [get_nets $net_name]
            set driver [get_pins -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} {
                incr left
                continue
            }
            set cell [$driver instance]
            set master [get_property $cell ref_name]
            set chosen ""
            foreach stronger [stronger_cells $master] {
                replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
                set chosen $stronger
                if {[net_slew $net] <= $eco_slew_target} {
                    break
                }
            }
            if {$chosen eq "" || [net_slew $net] > $eco_slew_target} {
                incr left
            }
            if {$chosen ne ""} {
                puts [format "eco: slew of %s, %s to %s, %.1f ps" $net_name $master $chosen [net_slew $net]]
                incr resized
            }
        }
        puts [format "eco: slew round %d, %d nets over %.0f ps on the extracted wires, %d drivers resized, %d left" \
            $round [dict size $nets] $eco_slew_target $resized $left]
        read_sdc $::env(SDC)
        if {!$resized} {
            global_route -end_incremental
            break
        }
        detailed_placement
        check_placement
        global_route -end_incremental -verbose
        detailed_route_clean $out/eco_drc.rpt $route_passes
    }
}

write_db  $out/eco.odb
write_def $out/eco.def

extract_corners
report_stage eco
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/eco_hold.rpt
report_insertion $clock_name eco
