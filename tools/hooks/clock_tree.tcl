# ============================================================
# clock_tree.tcl   laypnr hook: even out a routed clock tree
# ============================================================
# Sourced by the eco stage with eco_clock_skew, out and platform in scope. The touched clock nets
# are routed and extracted again within the command.
repair_clock_tree -max_skew $eco_clock_skew -rounds 3 \
    -route_args [list -output_drc $out/eco_clock_drc.rpt] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
