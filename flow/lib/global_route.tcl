# ----------------------------------------------------------------------------
# global_route.tcl    Global routing, repair on routed wires, antennas
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input      $build_dir/cts.odb
set stage_corners    $repair_corners
set flow_stage       route
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/report.tcl
source $::env(FLOW_BLOCK)/clock.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -allow_congestion

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt

# Only the cells of failing paths are sized. Sizing every cell together
# once swapped 5,626 cells to faster thresholds (SLVT from 5.4% to 10.3%
# of the cells) and cost about 1 mW at full load (run record revision-e,
# section 5).
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -few_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt
report_clock_tree grt

write_db      $build_dir/grt.odb
write_def     $build_dir/grt.def
write_verilog $build_dir/grt.v
