# ----------------------------------------------------------------------------
# clock_tree.tcl    Clock tree, timing repair at SS and FF
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input   $build_dir/place.odb
set stage_corners $repair_corners
set flow_stage    cts
source flow/lib/read.tcl
source flow/lib/report.tcl
source $::env(FLOW_BLOCK)/clock.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup first, then hold at FF, where the macro inputs need 50 ps. Pins are
# not swapped, so that the netlist stays provable against the RTL.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
report_clock_tree cts

write_db      $build_dir/cts.odb
write_def     $build_dir/cts.def
write_verilog $build_dir/cts.v
