# ============================================================
# cts.tcl   Clock tree stage: tree, port budgets, setup and hold
# ============================================================

set corners {ss ff}
source flow/common/setup.tcl
source flow/common/reports.tcl

read_db $out/place.odb
set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Clock wires are estimated on M5, whose resistance is a third of the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew $clock_max_skew
detailed_placement

# The port budgets count from the mean arrival at the registers, which the constraints read from the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/cts_hold.rpt
report_clock_skew > $out/cts_skew.rpt

write_db  $out/cts.odb
write_def $out/cts.def
