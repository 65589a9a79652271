# ============================================================
# eco.tcl   Repair of the routed layout on extracted wires
# ============================================================

set corners {ss ff}
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
# Only a layout that misses is touched. Changed cells are placed, their nets routed again by the
# incremental global route, and the detailed route then mends the wires around them.
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    # Plain buffers only: here most misses sit at SRAM data pins, where one net feeds the pins of two
    # banks, which the weak delay cells cannot drive within the slew limit.
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    check_placement
    global_route -end_incremental -verbose
    detailed_route_clean $out/eco_drc.rpt $route_passes
}

write_db  $out/eco.odb
write_def $out/eco.def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/eco_hold.rpt
