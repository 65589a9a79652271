# ============================================================
# ec_top.shift.sdc   Top constraints, scan shift mode
# ============================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk_test -period 10000 [get_ports test_clk]
create_clock -name clk_ref  -period 6400  [get_ports ref_clk]

# Forwarded clocks
create_generated_clock -name clk_fe -source [get_ports test_clk] -master_clock clk_test -divide_by 1 [get_ports fe_clk]
create_generated_clock -name clk_tx -source [get_ports test_clk] -master_clock clk_test -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Shift mode: the clock mux passes test_clk and stops the PLL output,
# every clock gate is open through its test enable, and every scan flop
# takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------
# Scan and data ports, on clk_test
# ------------------------------------------------------------

# Tester timing set (constraints document, section 5.1): inputs change between 1.5 and 2.5 ns
# after the test clock edge, outputs are strobed between 7.5 and 8.5 ns after it. Data ports take
# the same set, because their registers run on clk_test here.
set drive_early  1500
set drive_late   2500
set strobe_early 7500
set strobe_late  8500
set test_period  10000

set test_inputs  [get_ports -filter "direction == input"  {wr_* rt_* cap0_* cap1_* scan_in*}]
set test_outputs [get_ports -filter "direction == output" {wr_* rt_* cap0_* cap1_* scan_out*}]
set outside      [at_mean_arrival clk_test]

set_input_delay  {*}$outside -max $drive_late                           $test_inputs
set_input_delay  {*}$outside -min $drive_early                          $test_inputs
set_output_delay {*}$outside -max [expr {$test_period - $strobe_early}] $test_outputs
set_output_delay {*}$outside -min [expr {$test_period - $strobe_late}]  $test_outputs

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

set_input_delay 0 -clock clk_test [get_ports rst_n]
set_input_delay 0 -clock clk_ref  [get_ports ref_rst_n]

# rst_n asserts the core reset synchronizer asynchronously.
set_max_delay  $async_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                              -from [get_ports rst_n]

# ref_rst_n asserts the reference-domain reset synchronizer asynchronously.
set_max_delay  $async_bound -ignore_clock_latency -from [get_ports ref_rst_n]
set_false_path -hold                              -from [get_ports ref_rst_n]

# LOCK leaves the PLL on clk_ref and enters the core reset and lock
# synchronizers, which run on clk_test in this mode.
set_max_delay  $async_bound -ignore_clock_latency -through [get_pins u_pll/LOCK]
set_false_path -hold                              -through [get_pins u_pll/LOCK]
