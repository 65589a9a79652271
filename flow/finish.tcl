# ============================================================
# finish.tcl   Finish stage: fillers, extraction, hand-off files
# ============================================================

set corners {ss ff}
source flow/common/setup.tcl
source flow/common/reports.tcl

read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# ------------------------------------------------------------
# Fillers
# ------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches from the database.
write_db      $out/finish.odb
write_def     $out/finish.def
write_verilog $out/finish.v

# ------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------
# One extraction serves both corners; the timer takes it from the SPEF that sign-off reads too.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/finish.spef
foreach corner $corners {
    read_spef -corner $corner $out/finish.spef
}

# The port delays count from the register nearest the mean clock arrival, which the constraints
# find when they are read, so they are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(SDC)
foreach corner $corners {
    read_spef -corner $corner $out/finish.spef
}

report_stage finish
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/finish_hold.rpt
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1 > $out/finish_hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1 > $out/finish_setup_$corner.rpt
}
report_insertion $clock_name finish
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/finish_drv.rpt
