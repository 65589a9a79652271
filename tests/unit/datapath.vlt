// ============================================================
// datapath.vlt   Verilator waivers for kit cells and the testbench
// ============================================================
`verilator_config

lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"

// The testbench drives the design with nonblocking assignments from its
// initial block, as a register would.
lint_off -rule INITIALDLY -file "*ec_datapath_tb.sv"
