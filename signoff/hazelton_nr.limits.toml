# ----------------------------------------------------------------------------
# hazelton_nr.limits.toml    Hazelton-NR specification limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the planned 50,000 cells
cells = 100000

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan shift keeps the functional shares of the period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Cycles per 1000 accepted pixels, steady rows of a 512-column frame
[[goal]]
figure = "bench_cycles_per_kpixel"
max    = 1270

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# 53% starting utilization at 3:2, with the scan flops counted
[[goal]]
figure = "die_area_um2"
min    = 33360
max    = 33370

[[goal]]
figure = "die_width_um"
min    = 223.87
max    = 223.89

[[goal]]
figure = "die_height_um"
min    = 149.03
max    = 149.05
