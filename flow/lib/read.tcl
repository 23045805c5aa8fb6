# ----------------------------------------------------------------------------
# read.tcl    Libraries, design and constraints of a stage
# ----------------------------------------------------------------------------
#
# The stage sets stage_input to the synthesized netlist or to the database
# of the stage before, after it has sourced the block's setup.tcl. A stage
# that sets stage_corners too gets one timing corner for each name in it.

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty $lib
    }
}

if {[file extension $stage_input] ne ".odb"} {
    read_verilog $stage_input
    link_design $design_name
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

# The flow times scan_en in every mode, as the constraints describe. The
# hand-off views keep each mode as written.
if {![info exists view_mode]} {
    set ::layout_scan_free 1
}
read_sdc $sdc_func

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use
