// ============================================================
// slice.vlt   Verilator waivers for the slice testbench
// ============================================================
`verilator_config

lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"
