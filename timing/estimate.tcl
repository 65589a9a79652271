# ============================================================
# estimate.tcl   Top netlist and estimated parasitics, unrouted
# ============================================================

set corners {ss}
source flow/common/setup.tcl

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Clock wires as the tree stage priced them
set_wire_rc -clock -layer M5

write_verilog $out/ec_top.v
estimate_parasitics -placement -spef_file $out/ec_top.spef
