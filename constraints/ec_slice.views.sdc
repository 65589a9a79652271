# ============================================================
# ec_slice.views.sdc   Slice constraints for writing timing views
# ============================================================

# The views are written without set_driving_cell, because the timing
# model would add the driver's delay at the clock port to every arc. No
# case analysis is set either, so that one view carries the functional
# and the scan arcs and serves the top in both modes. Derates and port
# delays do not enter the model and are kept as in functional mode.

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
# Derates
# ------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------
# Loads
# ------------------------------------------------------------

set_load 4 [all_outputs]

# ------------------------------------------------------------
# Ports, against the mean arrival of clk_core
# ------------------------------------------------------------

set input_budget  380
set output_budget 380

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max $input_budget  $inputs
set_input_delay  {*}$outside -min 0              $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0              $outputs
