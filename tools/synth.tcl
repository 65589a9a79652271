# ============================================================
# synth.tcl   gatesyn synthesis of one level at SS
# ============================================================
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools/tools.mk in the environment.

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------
# RVT is read first, since the first library sets the units (ps, fF).
# Macro views come last, as their units differ.
foreach vt {RVT LVT SLVT} {
    set tag [string map {VT ""} $vt]
    read_liberty -dont_use $::env(SYNTH_DONT_USE) \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef -library $lef
}

# ------------------------------------------------------------
# Design rules
# ------------------------------------------------------------
# Registers keep their names, polarity and copies, so that the sign-off RTL check and the
# equivalence checker can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------
set options [list -top $top -include $::env(SYNTH_INCLUDE)]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
write_netlist $out/synth.v
write_register_record $out/registers.tsv

report_results                       > $out/results.rpt
report_cell_usage                    > $out/cells.rpt
report_design_area                   > $out/area.rpt
report_estimate -path_count 20       > $out/estimate.rpt
report_checks -path_count 20 -digits 1 > $out/paths.rpt
report_wns                           > $out/wns.rpt
report_tns                           > $out/tns.rpt
