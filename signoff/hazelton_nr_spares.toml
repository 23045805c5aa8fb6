# ----------------------------------------------------------------------------
# hazelton_nr_spares.toml    Sign-off of release 1.2, spare cells
# ----------------------------------------------------------------------------

include = "signoff/hazelton_nr.limits.toml"
name    = "hazelton_nr_spares"

# The spares add no function: release 1.1's design and netlist
design  = "build/hazelton_nr_eco1/design.json"

[files]
synth = "build/hazelton_nr_eco1/synth/hazelton_nr.v"
def   = "build/hazelton_nr_spares/final.def"
gds   = "build/hazelton_nr_spares/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/hazelton_nr_eco1/final.def"
keep   = ["ports", "pin_order", "pins", "outline", "placement", "clock_tree"]
reason = "the spares are placed in the gaps of release 1.1's routed database, every start cell locked"

# The spare flops and clock gates count as clock-tree cells, though their
# clock pins are tied low and no clock reaches them (specification, 15.3)
except = ["spare_*_sdfh_*", "spare_*_icg_*"]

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
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Targets of the spare stage
# ----------------------------------------------------------------------------

# The ceilings follow from the plan (run record spares): 57 groups of 23
# cells and 19 clock gates add 1,330 cells and remove none. The 171 tie
# nets are routed, with the held nets whose M2 wires lie over new pins
# (743 for this plan) and a quarter of those again.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1330

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1100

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

# make spares-release-views copies these from the views that make spares-views
# rebuilds
[[rebuilt]]
committed = "views/spares/hazelton_nr.lef"
built     = "build/hazelton_nr_spares/views/hazelton_nr.lef"

[[rebuilt]]
committed = "views/spares/hazelton_nr_SS.lib"
built     = "build/hazelton_nr_spares/views/hazelton_nr_SS.lib"

[[rebuilt]]
committed = "views/spares/hazelton_nr_TT.lib"
built     = "build/hazelton_nr_spares/views/hazelton_nr_TT.lib"

[[rebuilt]]
committed = "views/spares/hazelton_nr_FF.lib"
built     = "build/hazelton_nr_spares/views/hazelton_nr_FF.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "+test=workload +cases=build/hazelton_nr_eco1/tree/tests/cases/"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
