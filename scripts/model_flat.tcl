# ============================================================
# model_flat.tcl   Flat figures to hold a timing model against
# ============================================================
# The top's model is written in functional mode, where only ref_clk enters at a port: clk_core
# starts inside at the PLL output. The session therefore times every port against clk_ref, with
# zero port delays and uncertainty, so that each figure is what a model arc states.

set corner $::env(CORNER)
set corners [list $corner]
source flow/common/setup.tcl

foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
    if {![file readable $::env($name)]} {
        error "model: $name $::env($name) is missing"
    }
}

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier ec_top
read_spef $::env(TOP_SPEF)
foreach slice $::env(SLICES) {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# ------------------------------------------------------------
# Constraints of the model's session
# ------------------------------------------------------------
# The clock, mode and derates of the views' constraints, without their port budgets
create_clock -name clk_ref -period 6400 [get_ports ref_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_clk]

# The model carries the derates of the session that wrote it.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]
set_output_delay 0 -clock clk_ref [get_ports -filter "direction == output"]

# LOCK leaves the PLL on clk_ref for the core's reset and lock synchronizers. That crossing is
# asynchronous (exception E5 of the constraints), so what it reaches is no clock-to-output figure.
set_false_path -through [get_pins u_pll/LOCK]

# ref_rst_n is asynchronous and its hold check is cut (exception E4).
set_false_path -hold -from [get_ports ref_rst_n]

set period [get_property [get_clocks clk_ref] period]
proc figure {value} {
    if {$value in {INF -INF} || ![string is double -strict $value]} {
        return ""
    }
    return [format %.2f $value]
}

set table [open $::env(OUT) w]
puts $table "pin\tkind\trise\tfall"

# ------------------------------------------------------------
# Clock to output, before the inputs get a clock
# ------------------------------------------------------------
# With a zero output delay the late figure is the period less the setup slack and the early one is
# the hold slack. Slack, unlike arrival, leaves out what an exception cuts.
proc output_figures {port period} {
    set late {}
    set early {}
    foreach edge {rise fall} {
        set slack [figure [get_property $port slack_max_$edge]]
        lappend late [expr {$slack eq "" ? "" : [format %.2f [expr {$period - $slack}]]}]
        lappend early [figure [get_property $port slack_min_$edge]]
    }
    return [list $late $early]
}

set launched {}
foreach port [get_ports -filter "direction == output"] {
    lassign [output_figures $port $period] late early
    if {[join $late ""] ne ""} {
        puts $table "[get_full_name $port]\tclock_to_output_max\t[join $late \t]"
        puts $table "[get_full_name $port]\tclock_to_output_min\t[join $early \t]"
        dict set launched [get_full_name $port] 1
    }
}

# ------------------------------------------------------------
# Setup and hold at the inputs
# ------------------------------------------------------------
# With zero port delay, setup is the period less the setup slack and hold is the hold slack negated.
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports ref_clk]]
set_input_delay 0 -clock clk_ref $inputs
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "ref_clk"} {
        continue
    }
    set setup {}
    set hold {}
    foreach edge {rise fall} {
        set slack [figure [get_property $port slack_max_$edge]]
        lappend setup [expr {$slack eq "" ? "" : [format %.2f [expr {$period - $slack}]]}]
        set slack [figure [get_property $port slack_min_$edge]]
        lappend hold [expr {$slack eq "" ? "" : [format %.2f [expr {-$slack}]]}]
    }
    if {[join $setup ""] ne ""} {
        puts $table "$name\tsetup\t[join $setup \t]"
    }
    if {[join $hold ""] ne ""} {
        puts $table "$name\thold\t[join $hold \t]"
    }
}
# Outputs that an input reaches without a register between them
foreach port [get_ports -filter "direction == output"] {
    lassign [output_figures $port $period] late early
    if {[join $late ""] ne "" && ![dict exists $launched [get_full_name $port]]} {
        puts $table "[get_full_name $port]\tinput_to_output\t[join $late \t]"
    }
}

# ------------------------------------------------------------
# Latency of ref_clk to its registers
# ------------------------------------------------------------
# The clock has the default waveform, so its falling edge leaves the port at half the period.
set edge_time [dict create rise 0.0 fall [expr {$period / 2.0}]]
set early {}
set late {}
set sinks 0
foreach pin [all_registers -clock clk_ref -clock_pins] {
    foreach edge {rise fall} {
        set low  [figure [get_property $pin arrival_min_$edge]]
        set high [figure [get_property $pin arrival_max_$edge]]
        if {$low eq "" || $high eq ""} {
            error "model: no $edge arrival of clk_ref at [get_full_name $pin]"
        }
        dict lappend early $edge [format %.2f [expr {$low - [dict get $edge_time $edge]}]]
        dict lappend late $edge [format %.2f [expr {$high - [dict get $edge_time $edge]}]]
    }
    incr sinks
}
if {!$sinks} {
    error "model: clk_ref reaches no register"
}
puts $table "ref_clk\tmin_clock_tree_path\t[tcl::mathfunc::min {*}[dict get $early rise]]\t[tcl::mathfunc::min {*}[dict get $early fall]]"
puts $table "ref_clk\tmax_clock_tree_path\t[tcl::mathfunc::max {*}[dict get $late rise]]\t[tcl::mathfunc::max {*}[dict get $late fall]]"
close $table
puts "model: $sinks clk_ref sinks, figures in $::env(OUT)"
