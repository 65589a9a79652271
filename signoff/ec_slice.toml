# ==============================================================
# ec_slice.toml   Sign-off configuration, slice partition
# ==============================================================

include = "signoff/ec_slice.limits.toml"
design  = "designs/ec_slice.json"

# The sign-off runs of both levels share the machine, and the slice's constraint audit ran past the
# 60-minute time-out there, so every tool's time-out is doubled.
patience = 2

# Build folder, overridden with -D build=DIR for a run of the flow elsewhere
[vars]
build = "build"

[files]
synth = "$build/ec_slice/synth.v"
def   = "$build/ec_slice/final.def"
gds   = "$build/ec_slice/final.gds"

# Scan chains are stitched in the layout; the RTL ties the scan outputs low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and their port buffers are added by the layout flow after synthesis"

[[allow]]
what   = "unread_input"
names  = ["cfg_valid", "cfg_wdata"]
reason = "the slice's three registers are read-only (interface specification, section 6.2), so of the configuration bus it reads only cfg_addr"

[[mode]]
name = "func"
sdc  = ["constraints/ec_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ec_slice.shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["views/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["views/models/fakeram_256x64.sv"]

# Port budgets of the slice: the spine drives every input from a station register and captures every output in
# one, so each side of the boundary keeps a fixed share of the cycle (derived in the constraints document).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# --------------------------------------------------------------
# Power and IR drop
# --------------------------------------------------------------
# The SRAM figure is an estimate (Doldrums-EC specification, section 7), added to what the fakeram
# views state. The slice is fed over its M6 pins, which the top reaches from M7.
# The bench reads period_ns as the reference clock's, which the PLL model multiplies by ten, so the
# slice's 0.64 ns clock needs 6.4 here, ahead of the period that sign-off appends.
[power]
mode     = "func"
corner   = "TT"
workload = "test=workload +period_ns=6.4"
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x64 = 1.5 }
