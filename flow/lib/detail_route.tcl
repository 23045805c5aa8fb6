# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed routing and antenna repair
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input      $build_dir/grt.odb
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

# Fill goes in first, so that the router sees the final rows
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $route_iterations -verbose 1

# Antenna repair reroutes only the nets it touches
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build_dir/reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage route
report_clock_tree route

write_db      $build_dir/route.odb
write_def     $build_dir/route.def
write_verilog $build_dir/route.v
