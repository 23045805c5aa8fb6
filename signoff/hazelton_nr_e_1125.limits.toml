# ----------------------------------------------------------------------------
# hazelton_nr_e_1125.limits.toml    Revision E limits at 1.125 GHz
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the planned 55,000 cells of the wider stores
cells = 110000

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

# Twice the 64-bit macro's 1.5 mW for twice the bit lines
[power]
macro_mw = { fakeram_256x128 = 3.0 }

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Cycles per 1000 accepted pixels, steady rows of a 1040-column frame
[[goal]]
figure = "bench_cycles_per_kpixel"
max    = 1270

# ----------------------------------------------------------------------------
# Outline of revision E
# ----------------------------------------------------------------------------

# The 53% outline of about 48,800 um2, with 7% for the estimate
[[goal]]
figure = "die_area_um2"
max    = 52000

# About 3:2 wide to tall
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.4
max    = 1.6
