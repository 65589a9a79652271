# ============================================================
# place.tcl   Placement stage: scan chains, timed placement, repair
# ============================================================

set corners {ss}
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

read_db $out/floorplan.odb

# One end judged out of reach must not end the repair of the others.
set_opt_config -close_reachable 1

set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------
# Chains are stitched by where the flops land, then placement starts again with them.
global_placement -density $place_density -skip_io
if {[info exists scan_slices]} {
    scan_stitch_top $scan_chains $scan_slices
} else {
    scan_stitch $scan_chains $scan_mirror_x
}

# ------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------
global_placement -timing_driven -routability_driven -virtual_cts \
    -density $place_density -skip_initial_place
if {[info exists held_registers]} {
    source flow/common/registers.tcl
    release_registers $held_registers
}

# Every port that switches gets a buffer of its own, which sign-off asks for. The default cell is
# the smallest buffer, so a level whose input registers can stand well inside the core names a
# stronger one for its inputs.
if {[info exists port_input_buffer]} {
    buffer_ports -inputs -buffer_cell $port_input_buffer
    buffer_ports -outputs
} else {
    buffer_ports
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
improve_placement
check_placement

estimate_parasitics -placement
report_stage place

# ------------------------------------------------------------
# Global route and congestion
# ------------------------------------------------------------
# The router's last table in the log gives the overflow; the hook writes the crowded places for the
# congestion map.
global_route -verbose -allow_congestion
if {[info exists ::env(ROUTABILITY_HOOK)]} {
    source $::env(ROUTABILITY_HOOK)
}
estimate_parasitics -global_routing
report_stage place_groute

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
write_db  $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
