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

# A scan input reaches the first flop of its chain over a short path, which
# the small margin of the routed repair left thin at FF. The layout takes
# these inputs as arriving earlier, so that repair leaves them more margin.
if {![info exists view_mode]} {
    set_input_delay {*}$outside -min [expr {-$scan_in_hold_margin}] [get_ports {scan_in[*]}]
}

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use

# Hold repair takes the delay cells, which the small-drive pattern above
# bars: one HB cell stands for a chain of two to four BUFx2 at a fraction
# of their switched capacitance
unset_dont_use [get_lib_cells $hold_delay_cells]

# The layout tool's own settings for every stage (tools/)
if {![info exists view_mode] && [info exists ::env(FLOW_TOOL_HOOK)]} {
    source $::env(FLOW_TOOL_HOOK)
}
