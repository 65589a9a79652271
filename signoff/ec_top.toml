# ==============================================================
# ec_top.toml   Sign-off configuration, engine top level
# ==============================================================

include = "signoff/ec_top.limits.toml"
design  = "design.json"

# Build folder, overridden with -D build=DIR for a run of the flow elsewhere
[vars]
build = "build"

[files]
synth = "$build/ec_top/synth.v"
def   = "$build/ec_top/final.def"
gds   = "$build/ec_top/final.gds"

# Port budgets beyond the specification's: the trim bus on the reference clock, and every port in scan shift.
[[timing.port]]
name     = ["pll_trim*"]
input_ns = [0.0, 3.2]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[mode]]
name = "func"
sdc  = ["constraints/ec_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ec_top.shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["views/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["views/models/fakeram_256x64.sv"]

[[macro]]
name  = "ec_pll"
lef   = "views/ec_pll/ec_pll.lef"
lib   = { slow = "views/ec_pll/ec_pll_ss.lib", typical = "views/ec_pll/ec_pll_tt.lib", fast = "views/ec_pll/ec_pll_ff.lib" }
model = ["views/models/ec_pll.sv"]

[[macro]]
name = "ec_slice"
lef  = "$build/ec_slice/views/ec_slice.lef"
gds  = "$build/ec_slice/final.gds"
lib  = { slow = "$build/ec_slice/views/ec_slice_ss.lib", typical = "$build/ec_slice/views/ec_slice_tt.lib", fast = "$build/ec_slice/views/ec_slice_ff.lib" }
