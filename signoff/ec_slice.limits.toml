# ==============================================================
# ec_slice.limits.toml   Specification targets, slice partition
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 120000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "shift"]
period_ns      = 0.640
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk_test"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 0.640
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4
