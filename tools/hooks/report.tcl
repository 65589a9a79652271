# ============================================================
# report.tcl   laypnr hook: failing paths by register and cause
# ============================================================
# Sourced by report_stage with stage and out in scope.
report_failing_paths -format tsv -max_count 2000 -file $out/${stage}_failing.tsv
