# ==============================================================
# ec_top.limits.toml   Specification targets, engine top level
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = ["clk_ref"]
modes          = ["func", "shift"]
period_ns      = 6.4
uncertainty_ns = [0.008, 0.020]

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
# Port budgets
# --------------------------------------------------------------

[[timing.port]]
name      = ["wr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["rt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["cap0_*", "cap1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.255]
output_ns = [0.0, 0.255]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# --------------------------------------------------------------
# Latency and throughput
# --------------------------------------------------------------

[[goal]]
figure = "bench_data_latency_cycles"
max    = 14

[[goal]]
figure = "bench_write_bytes_per_cycle"
min    = 62

[[goal]]
figure = "bench_ingest_bytes_per_cycle"
min    = 120

# --------------------------------------------------------------
# Outline, fixed at RTL freeze: 581.256 x 521.640 um
# --------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 303200
max    = 303210
