// ============================================================
// review.f   Source list of the review cases of the slice
// ============================================================
tests/review/ec_review_tb.sv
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
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
