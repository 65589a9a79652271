# ============================================================
# floorplan.tcl   Floorplan stage: outline, macros, pins, grid, scan
# ============================================================

set corners {ss}
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# ------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------
read_verilog $::env(NETLIST)
link_design $design

set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform/setRC.tcl

# ------------------------------------------------------------
# Outline, macros and pins
# ------------------------------------------------------------
source flow/$level/floorplan.tcl

# ------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/$level/pdn.tcl

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------
scan_swap $scan_exclude

# Registers placed from their pins wait for the swap, which makes new instances.
if {[info exists held_registers]} {
    source flow/common/registers.tcl
    puts "registers: [place_registers $held_registers $held_box $register_rows $register_axis] placed from their pins"
}

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
write_db  $out/floorplan.odb
write_def $out/floorplan.def
report_stage floorplan 0
