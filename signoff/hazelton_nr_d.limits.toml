# ----------------------------------------------------------------------------
# hazelton_nr_d.limits.toml    Revision D limits at 1.25 GHz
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
period_ns      = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# 40% and 45% of the period, the shares of the 1.125 GHz budgets
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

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

# 1.5 mW at 1.125 GHz, scaled to 1.25 GHz
[power]
macro_mw = { fakeram_256x64 = 1.67 }

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Cycles per 1000 accepted pixels, steady rows of a 512-column frame
[[goal]]
figure = "bench_cycles_per_kpixel"
max    = 1270

# ----------------------------------------------------------------------------
# Outline of revision D
# ----------------------------------------------------------------------------

# 10% under the 33,368 um2 of releases 1.0 to 3.0
[[goal]]
figure = "die_area_um2"
max    = 30000

# About 3:2 wide to tall
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.4
max    = 1.6
