# ============================================================
# finish.tcl   Finish stage: fillers, extraction, hand-off files
# ============================================================

set corners {ss ff}
source flow/common/setup.tcl
source flow/common/reports.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# ------------------------------------------------------------
# Fillers
# ------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
check_placement

# ------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage finish
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/finish_hold.rpt

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
write_db      $out/finish.odb
write_def     $out/finish.def
write_verilog $out/finish.v
foreach corner $corners {
    write_spef -corner $corner $out/finish_$corner.spef
}
