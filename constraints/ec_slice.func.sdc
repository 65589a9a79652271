# ============================================================
# ec_slice.func.sdc   Slice constraints, functional mode
# ============================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Clock
# ------------------------------------------------------------

create_clock -name clk_core -period 640 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Functional mode holds scan shift off and lets the clock gates
# follow their own enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Data ports, against the mean arrival of clk_core
# ------------------------------------------------------------

# Every data input and output is registered at the pin, and the spine
# drives and captures them in station registers. The spine gets 380 ps
# of each cycle on either side, the slice the remaining 240 ps.
set input_budget  380
set output_budget 380

set data_inputs  [get_ports -filter "direction == input"  {rst_n wr_* rt_* cap_* cfg_* slice_id*}]
set data_outputs [get_ports -filter "direction == output" {wr_* rt_* cap_* cfg_*}]
set outside      [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max $input_budget  $data_inputs
set_input_delay  {*}$outside -min 0              $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0              $data_outputs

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
