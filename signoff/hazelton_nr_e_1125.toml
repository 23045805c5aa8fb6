# ----------------------------------------------------------------------------
# hazelton_nr_e_1125.toml    Sign-off of revision E at 1.125 GHz
# ----------------------------------------------------------------------------

include = "signoff/hazelton_nr_e_1125.limits.toml"
design  = "design_1125.json"

[files]
synth = "build/hazelton_nr_e/synth/hazelton_nr.v"
def   = "build/hazelton_nr_e/final.def"
gds   = "build/hazelton_nr_e/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hazelton_nr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hazelton_nr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------

# make release-views copies these from the views that make views rebuilds
[[rebuilt]]
committed = "views/e/hazelton_nr.lef"
built     = "build/hazelton_nr_e/views/hazelton_nr.lef"

[[rebuilt]]
committed = "views/e/hazelton_nr_SS.lib"
built     = "build/hazelton_nr_e/views/hazelton_nr_SS.lib"

[[rebuilt]]
committed = "views/e/hazelton_nr_TT.lib"
built     = "build/hazelton_nr_e/views/hazelton_nr_TT.lib"

[[rebuilt]]
committed = "views/e/hazelton_nr_FF.lib"
built     = "build/hazelton_nr_e/views/hazelton_nr_FF.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "+test=workload +cases=tests/cases/e/"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ----------------------------------------------------------------------------
# Computed figures
# ----------------------------------------------------------------------------

# Recorded without bounds; the power targets are judged by make power at
# the 1.25 GHz grade
[[goal]]
figure = "stdcell_power_mw"
value  = "power_mw - macro_power_mw"

[[goal]]
figure = "stdcell_clock_share"
value  = "clock_power_mw / (power_mw - macro_power_mw)"

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------

# Clock gate rules that no port shows, checked at the gate and macro cells
[[extra_bench]]
top      = "hazelton_nr_gates_tb"
files    = ["tests/bench/cell_gate_check.sv", "tests/bench/hazelton_nr_gates_tb.sv"]
plusargs = ["+test=idle", "+test=random +seed=3"]
