# ============================================================
# route.tcl   Routing stage: global route, repair, detailed route
# ============================================================

set corners {ss ff}
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl

read_db $out/cts.odb

# One end judged out of reach must not end the repair of the others.
set_opt_config -close_reachable 1

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------
global_route -verbose
estimate_parasitics -global_routing
report_stage route_groute

# ------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------
# Setup only: the global routes overstate the clock tree's skew, so hold waits for the extracted
# wires of the eco stage. Repaired nets are routed again at the end of the session. A level whose
# tree stage ends near zero slack may leave the repair to the eco stage (route_repair 0).
if {![info exists route_repair] || $route_repair} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    check_placement
    global_route -end_incremental -verbose

    estimate_parasitics -global_routing
    report_stage route_repair
}

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------
detailed_route_clean $out/route_drc.rpt $route_passes
check_placement

write_db  $out/route.odb
write_def $out/route.def

# ------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/route_hold.rpt
report_insertion $clock_name route
