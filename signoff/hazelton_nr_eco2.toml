# ----------------------------------------------------------------------------
# hazelton_nr_eco2.toml    Sign-off of ECO 2, release 1.3 of Hazelton-NR
# ----------------------------------------------------------------------------

include = "signoff/hazelton_nr.limits.toml"
name    = "hazelton_nr_eco2"

# The copy of the tree with both patches, as make eco2-tree writes it
design  = "build/hazelton_nr_eco2/design.json"

[files]
synth = "build/hazelton_nr_eco2/synth/hazelton_nr.v"
def   = "build/hazelton_nr_eco2/final.def"
gds   = "build/hazelton_nr_eco2/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/hazelton_nr_spares/final.def"
keep   = ["ports", "pin_order", "pins", "outline", "base_layers", "clock_tree"]
reason = "ECO 2 is a metal-only change on release 1.2's spares"

# spare_22_sdfh_1 holds the new threshold bit coring_q[4], so it becomes a
# sink of the settings gate's clock leaf (run record eco2)
except = ["spare_22_sdfh_1"]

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
# Targets of the ECO
# ----------------------------------------------------------------------------

# Metal only: no cell is added, removed, resized or moved. The ceiling on
# rerouted nets follows from the patch (run record eco2): the 59 nets that
# the edits and the two hold buffers name, and the 22 held nets over the
# new pins with a quarter of them again.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 90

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

# make eco2-release-views copies these from the views that make eco2-views
# rebuilds
[[rebuilt]]
committed = "views/eco2/hazelton_nr.lef"
built     = "build/hazelton_nr_eco2/views/hazelton_nr.lef"

[[rebuilt]]
committed = "views/eco2/hazelton_nr_SS.lib"
built     = "build/hazelton_nr_eco2/views/hazelton_nr_SS.lib"

[[rebuilt]]
committed = "views/eco2/hazelton_nr_TT.lib"
built     = "build/hazelton_nr_eco2/views/hazelton_nr_TT.lib"

[[rebuilt]]
committed = "views/eco2/hazelton_nr_FF.lib"
built     = "build/hazelton_nr_eco2/views/hazelton_nr_FF.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "+test=workload +cases=build/hazelton_nr_eco2/tree/tests/cases/"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
