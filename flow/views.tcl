# ============================================================
# views.tcl   Slice abstract and timing view, one corner a session
# ============================================================
# With several corners loaded, every view would take the slow corner's clock-to-output, which hides
# hold at the top, so each corner gets a session of its own.

set corner $::env(CORNER)
set corners [list $corner]
source flow/common/setup.tcl

read_db $out/$::env(VIEW_STAGE).odb
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ni {floorplan place}}]
read_sdc $::env(SDC)
source $platform/setRC.tcl

if {$::clock_tree_built} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "ss"} {
    if {[info exists ::env(SUPPLY_PINS)] && $::env(SUPPLY_PINS) ne ""} {
        source flow/supply_pins.tcl
    }
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
