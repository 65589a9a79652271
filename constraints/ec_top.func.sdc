# ============================================================
# ec_top.func.sdc   Top constraints, functional mode
# ============================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk_core -period 640  [get_pins u_pll/CLK_OUT]
create_clock -name clk_ref  -period 6400 [get_ports ref_clk]

# Forwarded clocks
create_generated_clock -name clk_fe -source [get_pins u_pll/CLK_OUT] -master_clock clk_core -divide_by 1 [get_ports fe_clk]
create_generated_clock -name clk_tx -source [get_pins u_pll/CLK_OUT] -master_clock clk_core -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Functional mode: the clock mux passes the PLL output, the clock gates
# follow their own enables and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test clock is held low outside scan tests.
set_case_analysis 0 [get_ports test_clk]

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

# The top's timing views are written without drivers (ec_top.views.sdc), since the model would
# add the driver's delay to every input arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------
# Write, return and capsule ports, on clk_core
# ------------------------------------------------------------

set write_budget   290
set return_budget  350
set capsule_budget 255

set outside [at_mean_arrival clk_core]

set write_inputs    [get_ports -filter "direction == input"  wr_*]
set write_outputs   [get_ports -filter "direction == output" wr_*]
set return_inputs   [get_ports -filter "direction == input"  rt_*]
set return_outputs  [get_ports -filter "direction == output" rt_*]
set capsule_inputs  [get_ports -filter "direction == input"  {cap0_* cap1_*}]
set capsule_outputs [get_ports -filter "direction == output" {cap0_* cap1_*}]

set_input_delay  {*}$outside -max $write_budget   $write_inputs
set_input_delay  {*}$outside -min 0               $write_inputs
set_output_delay {*}$outside -max $write_budget   $write_outputs
set_output_delay {*}$outside -min 0               $write_outputs

set_input_delay  {*}$outside -max $return_budget  $return_inputs
set_input_delay  {*}$outside -min 0               $return_inputs
set_output_delay {*}$outside -max $return_budget  $return_outputs
set_output_delay {*}$outside -min 0               $return_outputs

set_input_delay  {*}$outside -max $capsule_budget $capsule_inputs
set_input_delay  {*}$outside -min 0               $capsule_inputs
set_output_delay {*}$outside -max $capsule_budget $capsule_outputs
set_output_delay {*}$outside -min 0               $capsule_outputs

# ------------------------------------------------------------
# PLL trim, on clk_ref
# ------------------------------------------------------------

set trim_budget 3200

set reference [at_mean_arrival clk_ref]

set_input_delay {*}$reference -max $trim_budget [get_ports pll_trim*]
set_input_delay {*}$reference -min 0            [get_ports pll_trim*]

# ------------------------------------------------------------
# Resets and PLL lock, asynchronous
# ------------------------------------------------------------

# Each of these is taken by a synchronizer in its receiving domain. Their
# paths are bounded to one core period instead of being timed to a clock,
# and the input delays only give the reset ports a start.
set async_bound 640

set_input_delay 0 -clock clk_core [get_ports rst_n]
set_input_delay 0 -clock clk_ref  [get_ports ref_rst_n]

# rst_n asserts the core reset synchronizer asynchronously.
set_max_delay  $async_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                              -from [get_ports rst_n]

# ref_rst_n asserts the reference-domain reset synchronizer asynchronously.
set_max_delay  $async_bound -ignore_clock_latency -from [get_ports ref_rst_n]
set_false_path -hold                              -from [get_ports ref_rst_n]

# LOCK leaves the PLL on clk_ref and enters the core reset and lock
# synchronizers, which are clocked by clk_core.
set_max_delay  $async_bound -ignore_clock_latency -through [get_pins u_pll/LOCK]
set_false_path -hold                              -through [get_pins u_pll/LOCK]

# ------------------------------------------------------------
# Test ports
# ------------------------------------------------------------

# Scan ports keep the budget and the bound that they have in shift mode.
set test_budget 2500
set test_period 10000

set test_inputs  [get_ports scan_in*]
set test_outputs [get_ports scan_out*]

set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0            $test_outputs

# Scan data moves only in shift mode, where the chains run on the 10 ns
# test clock, so the scan ports are held to that period here.
set_max_delay $test_period -from $test_inputs
set_max_delay $test_period -to   $test_outputs

# The slice views keep their scan_in arcs for shift mode, so here they would
# time the chains between slices at the core period. They are false in this
# mode: scan_en is 0 inside every slice, so a slice's scan_in reaches no
# register, and the slice's own functional timing, with the same case analysis
# on scan_en, shows its SI arcs disabled. The pins are those of the slice
# instances, which are leaf cells at this level (u_slice_ne/scan_in[1]).
set_false_path -through [get_pins u_slice_*/scan_in*]

# A slice's scan_out carries the last flop of a chain. At this level it feeds only a lock-up latch,
# whose output goes to the next slice's scan_in (false above) or to a scan_out port, so nothing read
# in this mode passes through it.
set_false_path -through [get_pins u_slice_*/scan_out*]
