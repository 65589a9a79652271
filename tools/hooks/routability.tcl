# ============================================================
# routability.tcl   laypnr hook: crowded places after global route
# ============================================================
# The report feeds the congestion picture; the routed copy is thrown away.
check_routability -allow_congestion -report_file $out/place_crowded.rpt
