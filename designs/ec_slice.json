{
 "top": "ec_slice",
 "files": [
  "rtl/ec_clock_gate.sv",
  "rtl/ec_sram_64x256.sv",
  "rtl/ec_sram_256x64.sv",
  "rtl/ec_gf_array.sv",
  "rtl/ec_parity_bank.sv",
  "rtl/ec_slice_ingress.sv",
  "rtl/ec_stripe_seq.sv",
  "rtl/ec_capsule_builder.sv",
  "rtl/ec_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.64,
   "target_ns": 0.64
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ec_top_tb",
  "files": [
   "rtl/ec_sync.sv",
   "rtl/ec_clock_mux.sv",
   "rtl/ec_reset_sync.sv",
   "rtl/ec_pll_ctrl.sv",
   "rtl/ec_station.sv",
   "rtl/ec_clocking.sv",
   "rtl/ec_ingress.sv",
   "rtl/ec_return.sv",
   "rtl/ec_config.sv",
   "rtl/ec_merge.sv",
   "rtl/ec_cap_port.sv",
   "rtl/ec_top.sv",
   "views/models/ec_pll.sv",
   "tb/ec_tb_pkg.sv",
   "tb/ec_tb_source_pkg.sv",
   "tb/ec_tb_sink_pkg.sv",
   "tb/ec_tb_model_pkg.sv",
   "tb/ec_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice_sw",
  "plusargs": [
   "+test=workload",
   "+test=core_reset",
   "+test=ref_reset",
   "+test=gaps",
   "+test=reorder",
   "+test=config",
   "+test=backpressure",
   "+test=mixed",
   "+test=test_mode",
   "+test=cut +seed=11",
   "+test=table_full +seed=12",
   "+test=cut_short +seed=13"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/ec_model/engine.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ec_slice/settings.tcl",
  "sdc": [
   "constraints/ec_slice.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
