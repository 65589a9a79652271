# ============================================================
# settings.tcl   Layout settings of the engine top level
# ============================================================

set design                 ec_top
set macro_masters          {ec_slice ec_pll fakeram7_64x256}

# ------------------------------------------------------------
# Floorplan (um), derived in the floorplan document
# ------------------------------------------------------------
set slice_master           ec_slice
set pll_master             ec_pll
set table_master           fakeram7_64x256
set spine_width            137.03
set slice_channel          8.64
set pll_keepout            8.0
set pll_band               3.0
set pll_strap_gap          25.504
set table_gap              21.6
set table_channel          8.0
set mux_box                4.32
set macro_halo             1.08

# Registers at the write, return and capsule ports and the station stages next to the slices,
# placed from their pins (name patterns in which only * is a wildcard)
set held_registers {
    u_ingress.p_* u_return.p_* u_cap_port*.cap_*
    u_station_wr_sw.stage[1]* u_station_wr_se.stage[1]* u_station_rt_sw.stage[1]*
    u_station_rt_se.stage[1]* u_station_cfg_sw.stage[1]* u_station_cfg_se.stage[1]*
    u_station_cc_s.stage[1]* u_station_rd_s.stage[1]* u_station_up_s.stage[1]*
    u_station_cap_sw.stage[1]* u_station_cap_se.stage[1]*
    u_station_wr_n.stage[2]* u_station_rt_n.stage[2]* u_station_cfg_n.stage[2]*
    u_station_cc_n.stage[1]* u_station_rd_n.stage[1]* u_station_up_n.stage[1]*
    u_station_cap_nw.stage[1]* u_station_cap_ne.stage[1]*
}
set register_rows          20
set register_axis          y

set port_step              0.084
set port_depth             0.5

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
set signal_layers          M2-M7
set clock_layers           M4-M7
set pin_layers             {M5 M7}
set keepout_layers         {M1 M2 M3 M4 M5 M6}
set route_passes           3

# The tree stage ends within a few ps of zero slack. Repair on the incremental global routes
# doubled the detailed router's first markers (33,715 against 17,798) and left it stalled on M7
# shorts near 1,300, so the top repairs on extracted wires in the eco stage alone.
set route_repair           0

# Each call of the detailed router is bounded, so that a route that does not close still ends
# within the landing checks' time.
set route_seconds          900

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
set place_density          0.60
set tap_distance           25

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
set clock_name             clk_core
set clock_source           u_pll/CLK_OUT
set clock_macros           {fakeram7_64x256}
set clock_blocks           {ec_slice}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_gate_fanout      24
set clock_gate_test_buffer BUFx4_ASAP7_75t_R
set clock_gate_test_fanout 8
set clock_macro_levels     2
set clock_macro_cells      {HB1xp67_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Trunk padding to the chip's mean insertion from u_pll/CLK_OUT (Doldrums-EC specification,
# section 6). The slice's own mean from its clock pin is read at SS from the routed slice's
# insertion report, and sets where each slice pin is fed.
set clock_target           580
set clock_block_report     [file join [file dirname $::env(OUT)] ec_slice finish_insertion.rpt]
if {[file exists $clock_block_report]} {
    set report [open $clock_block_report]
    while {[gets $report line] >= 0} {
        if {[lindex $line 0] eq "ss"} {
            set clock_block_insertion [lindex $line 2]
            break
        }
    }
    close $report
}
set clock_pad_cell         BUFx8_ASAP7_75t_L
set clock_block_cells      {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Forwarded clocks leave the trunk where they reach their pins near the registers' mean.
set forwarded_clocks       {fe_clk tx_clk}
set clock_port_cells       {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_port_reach       40

# Share of the 60 ps spread of both levels' insertion delay
set clock_max_skew         25

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
set setup_margin           0
set slew_margin            15
set cap_margin             15
set hold_margin            10
set eco_hold_margin        3
# The port registers' paths keep some hold slack at FF beside the delay cells that hold needs, so the
# ends below 5 ps of setup get faster threshold flavors where 3 ps of hold stays (as in the slice).
set eco_vt_target          5.0
set eco_vt_hold_floor      3.0
set hold_buffer_percent    20

# The test enables and scan_en are held by case analysis in both modes, so repair sees no slew on
# their nets unless it is lifted for the call.
set repair_case_ports      {test_mode scan_en}

# After routing, about 1,100 input ports need some 65 ps of hold delay each: the derates part their
# early launch at the registers' mean from the late capture. Plain buffers took 16,286 cells and hit
# the buffer limit, so the eco stage frees the delay cells too.
set eco_hold_cells         {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Shift paths get their hold repaired in the eco stage as well.
set eco_shift_sdc          constraints/ec_top.shift.sdc

# Delay cells are freed for hold repair alone.
set hold_cells             {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
# The reference domain and the reset synchronizers stay off the chains.
set scan_chains            16
set scan_exclude           {u_clocking.*}
set scan_mirror_x          0
set scan_slices            {u_slice_sw u_slice_se u_slice_ne u_slice_nw}
# The spine's part of each chain is stitched again in clock order after the tree, as in the slice:
# stitched by location alone, 2,470 of the top's hold buffers sat on shift paths between flops on
# different leaves (top run T12).
set scan_restitch          1
set scan_port_buffer       BUFx2_ASAP7_75t_R

# ------------------------------------------------------------
# Finish
# ------------------------------------------------------------
set filler_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
