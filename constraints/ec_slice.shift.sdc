# ============================================================
# ec_slice.shift.sdc   Slice constraints, scan shift mode
# ============================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Clock
# ------------------------------------------------------------

create_clock -name clk_test -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Shift mode selects the scan inputs of every flop and opens every
# clock gate through its test enable.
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
# Ports, against the mean arrival of clk_test
# ------------------------------------------------------------

# The tester and the neighbouring chain segments get a quarter of the
# 10 ns test period on either side. Data ports take the same budget,
# because their registers are clocked by clk_test in this mode.
set input_budget  2500
set output_budget 2500

set inputs  [get_ports -filter "direction == input"  {rst_n wr_* rt_* cap_* cfg_* slice_id* scan_in*}]
set outputs [all_outputs]
set outside [at_mean_arrival clk_test]

set_input_delay  {*}$outside -max $input_budget  $inputs
set_input_delay  {*}$outside -min 0              $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0              $outputs
