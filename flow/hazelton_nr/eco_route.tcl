# ----------------------------------------------------------------------------
# eco_route.tcl    Hazelton-NR timing repairs on the routed database
# ----------------------------------------------------------------------------

# A round runs only while extracted setup or hold slack at SS or FF is
# below its margin. Only the cells of failing paths change, and only the
# nets that they touch are routed again.
set eco_round 0
while {$eco_round < $eco_rounds
       && ([sta::worst_slack -max] < $eco_setup_margin || [sta::worst_slack -min] < $eco_hold_margin)} {
    puts [format "eco round %d: setup %.1f ps, hold %.1f ps" $eco_round [sta::worst_slack -max] [sta::worst_slack -min]]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    repair_timing -hold -skip_pin_swap -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter $route_iterations -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    incr eco_round
}
puts [format "eco: %d rounds, setup %.1f ps, hold %.1f ps" $eco_round [sta::worst_slack -max] [sta::worst_slack -min]]
