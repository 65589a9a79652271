# ============================================================
# settings.tcl   Layout settings of the engine top level
# ============================================================

set design           ec_top
set macro_masters    {ec_slice ec_pll fakeram7_64x256}

# ------------------------------------------------------------
# Floorplan (um), derived in the floorplan document
# ------------------------------------------------------------
set slice_master     ec_slice
set pll_master       ec_pll
set table_master     fakeram7_64x256
set spine_width      97.2
set slice_channel    8.64
set pll_keepout      8.0
set table_gap        21.6
set macro_halo       1.08

set port_step        0.084
set port_depth       0.5

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set pin_layers       {M5 M7}
set keepout_layers   {M1 M2 M3 M4 M5 M6}

# ------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------
set place_density    0.60
set tap_distance     25
set setup_margin     0
set hold_margin      10

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Share of the 60 ps spread of both levels' insertion delay
set clock_max_skew   25

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
# The reference domain and the reset synchronizers stay off the chains.
set scan_chains      16
set scan_exclude     {u_clocking.*}
set scan_mirror_x    0
set scan_slices      {u_slice_sw u_slice_se u_slice_ne u_slice_nw}
