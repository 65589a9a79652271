// ============================================================
// files.f   Testbench sources in compile order
// ============================================================
tb/ec_tb_pkg.sv
tb/ec_tb_source_pkg.sv
tb/ec_tb_sink_pkg.sv
tb/ec_tb_model_pkg.sv
tb/ec_top_tb.sv
