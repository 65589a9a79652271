# ============================================================
# cts.tcl   Clock tree stage: tree, port budgets, setup and hold
# ============================================================

set corners {ss ff}
source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

read_db $out/place.odb

# One end judged out of reach must not end the repair of the others.
set_opt_config -close_reachable 1

set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------
# Clock gates and macro clock pins
# ------------------------------------------------------------
# Gates are copied down to leaf size so that they are clocked near the registers' own time, and
# macro clock pins wait off the clock until the register tree stands.
if {$clock_gate_fanout > 0} {
    if {[info exists clock_gate_span]} {
        split_clock_gates ICG* $clock_gate_fanout $clock_gate_span
    } else {
        split_clock_gates ICG* $clock_gate_fanout
    }
    buffer_test_enables ICG* $clock_gate_test_buffer $clock_gate_test_fanout
}
set clock_root [clock_root_net $clock_source]
set macro_clocks [detach_macro_clocks $clock_macros $clock_root]
set block_clocks [detach_macro_clocks $clock_blocks $clock_root]
detailed_placement

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Clock wires are estimated on M5, whose resistance is a third of the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
attach_macro_clocks $macro_clocks $clock_root $clock_macro_levels $clock_macro_cells
detailed_placement

# The port budgets count from the mean arrival at the registers, which the constraints read from the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ------------------------------------------------------------
# Trunk padding and hardened blocks
# ------------------------------------------------------------
# The trunk is padded until the registers' mean reaches the chip's target, and each block's clock
# pin is fed from the trunk where its own measured insertion then ends at the same target.
if {[llength $block_clocks]} {
    set padding [lindex [pad_clock_mean $clock_name $clock_root $clock_pad_cell $clock_target ss] 0]
    feed_block_clocks $block_clocks $padding $clock_block_cells \
        [expr {$clock_target - $clock_block_insertion}] ss
    detailed_placement
    if {[info exists forwarded_clocks]} {
        source flow/$level/clock_ports.tcl
        feed_forwarded_clocks $forwarded_clocks $padding $clock_port_cells $clock_target ss \
            $clock_port_reach
        detailed_placement
    }
    read_sdc $::env(SDC)
    estimate_parasitics -placement
}

# ------------------------------------------------------------
# Input port registers
# ------------------------------------------------------------
# The input budgets count from the mean, and the 5% derates part the early launch there from the
# late capture, so registers fed from input ports are clocked a little ahead of the mean. Their
# hold margin then comes from the tree rather than from delay cells on paths with little setup room.
if {[info exists port_clock_ports]} {
    source flow/common/registers.tcl
    set port_clocks [input_port_registers $port_clock_ports $port_clock_depth $port_clock_extra]
    feed_port_registers $clock_name $port_clocks $clock_root $port_clock_offsets $port_clock_cells \
        $port_clock_fanout $port_clock_span $port_clock_reach $port_clock_pads \
        $port_clock_tolerance
    read_sdc $::env(SDC)
    estimate_parasitics -placement
}

# A partition pads its own root where the tree falls short of the insertion that the top's trunk
# is built for, one cell at a time, since the first cell beside the port added 7 ps on one
# netlist and 22 ps on another.
if {[info exists clock_insertion_target] && ![llength $block_clocks]} {
    set before [clock_mean $clock_name ss]
    set padding {}
    while {[clock_mean $clock_name ss] < $clock_insertion_target - 10 && [llength $padding] < 8} {
        lappend padding {*}[pad_clock_root $clock_root [list $clock_pad_cell]]
        detailed_placement
        estimate_parasitics -placement
    }
    if {[llength $padding]} {
        read_sdc $::env(SDC)
        estimate_parasitics -placement
    }
    puts [format "clock: %d padding cells from a mean of %.1f ps to %.1f ps" [llength $padding] $before \
        [clock_mean $clock_name ss]]
}
report_insertion $clock_name cts_tree

# ------------------------------------------------------------
# Scan chains in clock order
# ------------------------------------------------------------
if {$scan_restitch && [info exists scan_slices]} {
    scan_restitch_top $scan_chains $clock_root $scan_port_buffer $scan_slices
} elseif {$scan_restitch} {
    scan_restitch $scan_chains $clock_root $scan_port_buffer
}

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------
estimate_parasitics -placement
if {[info exists repair_case_ports]} {
    unset_case_analysis [get_ports $repair_case_ports]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_sdc $::env(SDC)
} else {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin

# Hold repair may also use the delay cells, which setup.tcl bars with the other narrow cells.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_insertion $clock_name cts
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/cts_hold.rpt
report_clock_skew > $out/cts_skew.rpt

write_db  $out/cts.odb
write_def $out/cts.def
