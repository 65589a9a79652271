# ============================================================
# write_netlist.tcl   Netlist from a layout database
# ============================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
