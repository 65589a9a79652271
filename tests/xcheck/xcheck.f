// ============================================================
// xcheck.f   Source list of the four-state reset check
// ============================================================
tests/xcheck/ec_xcheck_tb.sv
rtl/ec_top.sv
rtl/ec_clocking.sv
rtl/ec_clock_mux.sv
rtl/ec_pll_ctrl.sv
rtl/ec_reset_sync.sv
rtl/ec_sync.sv
rtl/ec_ingress.sv
rtl/ec_return.sv
rtl/ec_config.sv
rtl/ec_station.sv
rtl/ec_merge.sv
rtl/ec_cap_port.sv
rtl/ec_slice.sv
rtl/ec_slice_ingress.sv
rtl/ec_stripe_seq.sv
rtl/ec_capsule_builder.sv
rtl/ec_gf_array.sv
rtl/ec_parity_bank.sv
rtl/ec_sram_64x256.sv
rtl/ec_sram_256x64.sv
rtl/ec_clock_gate.sv
views/models/fakeram7_64x256.sv
views/models/fakeram_256x64.sv
views/models/ec_pll.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
