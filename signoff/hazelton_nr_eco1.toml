# ----------------------------------------------------------------------------
# hazelton_nr_eco1.toml    Sign-off of ECO 1, release 1.1 of Hazelton-NR
# ----------------------------------------------------------------------------

include = "signoff/hazelton_nr.limits.toml"
name    = "hazelton_nr_eco1"

# The patched copy of the tree, as make eco1-tree writes it
design  = "build/hazelton_nr_eco1/design.json"

[files]
synth = "build/hazelton_nr_eco1/synth/hazelton_nr.v"
def   = "build/hazelton_nr_eco1/final.def"
gds   = "build/hazelton_nr_eco1/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/hazelton_nr/final.def"
keep   = ["ports", "pin_order", "pins", "outline", "placement", "clock_tree"]
reason = "ECO 1 is built on release 1.0's routed database"

# The five new registers are new sinks of the configuration header and
# settings gates. The removed cells are the gates and buffers of the old
# correction collector cones, which nothing reads once the cored cones
# drive those registers (the ECO's report reports/eco_cells.txt lists them).
except = [
    "u_config.coring_q[0]$_DFFE_PP_", "u_config.coring_q[1]$_DFFE_PP_", "u_config.coring_q[2]$_DFFE_PP_", "u_config.coring_q[3]$_DFFE_PP_", "u_config.field_coring_q$_DFFE_PP_",
    "_077805_", "_077815_", "_077816_", "_077817_", "_077982_",
    "_077983_", "_077984_", "_077985_", "_077986_", "_077987_",
    "_077988_", "_077806_", "_077989_", "_077990_", "_077991_",
    "_077992_", "_077993_", "_077994_", "_077997_", "_077998_",
    "_077999_", "_078000_", "_077807_", "_078001_", "_078002_",
    "_078003_", "_078004_", "_078005_", "_078006_", "_078007_",
    "_078008_", "_078009_", "_090312_", "_077808_", "_090313_",
    "_090314_", "_090315_", "_090316_", "_077820_", "_077821_",
    "_090317_", "_090318_", "_077822_", "_090319_", "_077809_",
    "_090320_", "_090321_", "_077810_", "_077811_", "_077812_",
    "_077813_", "_077814_", "_078182_", "_078212_", "_078215_",
    "_078218_", "_078220_", "_077883_", "_077886_", "_078223_",
    "_077889_", "_077892_", "_077895_", "_078185_", "_077898_",
    "_077901_", "_077904_", "_077907_", "_077910_", "_077913_",
    "_077916_", "_077919_", "_077922_", "_077925_", "_078188_",
    "_077928_", "_077931_", "_077934_", "_077937_", "_077940_",
    "_077943_", "_077946_", "_077949_", "_077952_", "_077955_",
    "_078191_", "_077958_", "_078226_", "_077961_", "_077964_",
    "_078229_", "_078232_", "_077967_", "_077970_", "_078235_",
    "_077973_", "_078194_", "_077976_", "_077979_", "_078197_",
    "_078200_", "_078203_", "_078206_", "_078209_", "rebuffer872",
    "_078181_", "_078211_", "_078214_", "_078217_", "_078219_",
    "_077882_", "_077885_", "_078222_", "_077888_", "_077891_",
    "_077894_", "_078184_", "_077897_", "_077900_", "_077903_",
    "_077906_", "_077909_", "_077912_", "_077915_", "_077918_",
    "_077921_", "_077924_", "_078187_", "_077927_", "_077930_",
    "_077933_", "_077936_", "_077939_", "_077942_", "_077945_",
    "_077948_", "_077951_", "_077954_", "_078190_", "_077957_",
    "_078225_", "_077960_", "_077963_", "_078228_", "_078231_",
    "_077966_", "_077969_", "_078234_", "_077972_", "_078193_",
    "_077975_", "_077978_", "_078196_", "_078199_", "_078202_",
    "_078205_", "_078208_", "rebuffer66", "fanout3854", "rebuffer4536",
    "rebuffer875",
]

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

# The ceilings follow from the patch's synthesized size (run record eco1):
# 202 cells in the changed cones plus one repair buffer for each of the 109
# register inputs of the patch, and three times the 472 nets that the
# edits touch, for the nets that the router moves beside them.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 311

[[goal]]
figure = "nets_rerouted"
max    = 1416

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

# make eco1-release-views copies these from the views that make eco1-views
# rebuilds
[[rebuilt]]
committed = "views/eco1/hazelton_nr.lef"
built     = "build/hazelton_nr_eco1/views/hazelton_nr.lef"

[[rebuilt]]
committed = "views/eco1/hazelton_nr_SS.lib"
built     = "build/hazelton_nr_eco1/views/hazelton_nr_SS.lib"

[[rebuilt]]
committed = "views/eco1/hazelton_nr_TT.lib"
built     = "build/hazelton_nr_eco1/views/hazelton_nr_TT.lib"

[[rebuilt]]
committed = "views/eco1/hazelton_nr_FF.lib"
built     = "build/hazelton_nr_eco1/views/hazelton_nr_FF.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "+test=workload +cases=build/hazelton_nr_eco1/tree/tests/cases/"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
