# ============================================================
# handoff_sdc.tcl   Constraints of a mode, written from the routed level
# ============================================================

set corner $::env(CORNER)
set corners [list $corner]
source flow/common/setup.tcl

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -no_timestamp $::env(OUT).part
file rename -force $::env(OUT).part $::env(OUT)
