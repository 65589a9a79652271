# ============================================================
# settings.tcl   Layout settings of the slice partition
# ============================================================

set design                 ec_slice
set macro_masters          {fakeram7_64x256 fakeram_256x64}

# ------------------------------------------------------------
# Floorplan (um), derived in the floorplan document
# ------------------------------------------------------------
set bank_master            fakeram7_64x256
set table_master           fakeram_256x64
set core_margin_x          1.08
set core_margin_y          2.16
set column_width           56.7
set channel_width          15.12
set row_gap                21.6
set macro_halo             1.08

set port_start             3.0
set port_step              0.096
set port_depth             0.5
set clock_pin_offset       8.0


# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
set signal_layers          M2-M6
set clock_layers           M4-M6
# Ports on M4 alone. The north copies are mirrored about x, and every routing layer allows wires
# only on its tracks; no die height keeps both M4 and M6 pins of a mirrored copy on the top's
# tracks, while M4 pins stay on them at the die height of the top.
set pin_layers             {M4}
set route_passes           3

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
set place_density          0.62
set tap_distance           25

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
set clock_name             clk_core
set clock_source           clk
set clock_macros           $macro_masters
set clock_blocks           {}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_gate_fanout      24
set clock_gate_span        25
set clock_gate_test_buffer BUFx4_ASAP7_75t_R
set clock_gate_test_fanout 8
set clock_macro_levels     2
set clock_macro_cells      {HB1xp67_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Share of the 60 ps spread of both levels' insertion delay
set clock_max_skew         35

# Registers fed from input ports through their port buffer alone are clocked at the registers'
# mean at SS and 10 ps before it at FF, through a branch of their own. On the tree's own leaves
# they were 18 ps early at SS, which the input paths' setup lost (slice run 29, -7.3 ps at
# sign-off), and 5 ps late at FF. Registers one gate further in, such as the capsule credit
# counter, keep their leaves, since their own paths onward took the early clock (slice run 33).
set port_clock_ports       {wr_* rt_* cap_credit cfg_* slice_id* rst_n}
set port_clock_depth       2
set port_clock_extra       {}
set port_clock_offsets     {ss 0 ff -10}
set port_clock_cells       {BUFx12_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_clock_fanout      16
set port_clock_span        20
set port_clock_reach       80
set port_clock_pads        10
set port_clock_tolerance   12

# Mean insertion that the top's trunk is padded for, as estimated after the tree
set clock_insertion_target 415
set clock_pad_cell         BUFx8_ASAP7_75t_L

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
# Slew and load limits keep 15% in hand, since sign-off's extraction gave up to 30 ps more slew.
set setup_margin           10
set slew_margin            15
set cap_margin             15
set hold_margin            10
set eco_hold_margin        8
# One sizing round after the eco's first, for the nets that detailed routing took round others,
# without a hold repair of its own: that repair put more buffers into the pin channel of banks
# 2.1.0 and 2.1.1, where about 150 hold buffers on SRAM inputs stand already, and the router left
# 49 markers there after four passes (slice run 28).
set eco_size_rounds        1
set eco_size_hold          0
set eco_clock_skew         30
set eco_spef_corners       1
# Sign-off read setup 1.2 ps worse than the eco stage (slice run 37), so the ends below 5 ps get a
# faster threshold flavor where hold allows; 3 ps of hold stays at each swapped cell's outputs.
set eco_vt_target          5.0
set eco_vt_hold_floor      3.0
set hold_buffer_percent    20

# Port leaves more than 20 ps early at SS on the routed wires get a slower flavor, since sign-off
# read the earliest leaf 34.3 ps before the port registers' mean where this stage read 28.9 ps
# (slice run 45, against 32 allowed).
set eco_port_clock_early   20

# Nets over 290 ps on the extracted wires get a stronger driver: sign-off read slews about 5%
# below this stage's extraction, which keeps some 25 ps under the limit of 320 ps.
set eco_slew_target        290

# The test enables of the clock gates are held by case analysis in both modes, so repair sees
# no slew on their nets unless it is lifted for the call.
set repair_case_ports      {test_mode scan_en}

# Delay cells are freed for hold repair alone.
set hold_cells             {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
set scan_chains            16
set scan_exclude           {}
set scan_mirror_x          0
set scan_restitch          1
set scan_port_buffer       BUFx2_ASAP7_75t_R

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------
# Input registers can stand 70 um from their pins, which the default BUFx2 drives with a
# 165 ps slew. BUFx4 has the same input load.
set port_input_buffer      BUFx4_ASAP7_75t_L

# ------------------------------------------------------------
# Finish
# ------------------------------------------------------------
set filler_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
