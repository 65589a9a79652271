# ============================================================
# route.tcl   Routing stage: global route, repair, detailed route
# ============================================================

set corners {ss ff}
source flow/common/setup.tcl
source flow/common/reports.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------
global_route -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -verbose

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------
detailed_route -output_drc $out/route_drc.rpt -verbose 1
check_placement

estimate_parasitics -global_routing
report_stage route

write_db  $out/route.odb
write_def $out/route.def
