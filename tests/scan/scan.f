// ============================================================
// scan.f   Cell and macro models of the scan shift testbenches
// ============================================================
views/models/fakeram7_64x256.sv
views/models/fakeram_256x64.sv
views/models/ec_pll.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/empty.v
