# ============================================================
# settings.tcl   Layout settings of the slice partition
# ============================================================

set design           ec_slice
set macro_masters    {fakeram7_64x256 fakeram_256x64}

# ------------------------------------------------------------
# Floorplan (um), derived in the floorplan document
# ------------------------------------------------------------
set bank_master      fakeram7_64x256
set table_master     fakeram_256x64
set core_margin_x    1.08
set core_margin_y    2.16
set column_width     56.7
set channel_width    15.12
set row_gap          21.6
set macro_halo       1.08

set port_start       3.0
set port_step        0.072
set port_depth       0.5
set clock_pin_offset 8.0

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
set signal_layers    M2-M6
set clock_layers     M4-M6
set pin_layers       {M4 M6}

# ------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------
set place_density    0.62
set tap_distance     25
set setup_margin     0
set hold_margin      10

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Share of the 60 ps spread of both levels' insertion delay
set clock_max_skew   35

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
set scan_chains      16
set scan_exclude     {}
set scan_mirror_x    0
