# ----------------------------------------------------------------------------
# eco_route.tcl    Hazelton-NR timing repairs on the routed database
# ----------------------------------------------------------------------------

# The macros' input hold rests on their typical-only view, and sign-off's
# extraction gave the clock wire from each macro's gate to its pin about
# 5 ps more than this flow's (run record revision-e, section 5). Paths
# into the macros are therefore repaired with more hold uncertainty at
# their clock pins, and the uncertainty is set back after the repairs.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name == clk"]
set hold_uncertainty 8.0
set macro_hold_extra 8.0
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_extra}] $macro_clock_pins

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
set_clock_uncertainty -hold $hold_uncertainty $macro_clock_pins
puts [format "eco: macro inputs repaired with %.1f ps more hold uncertainty; worst hold now %.1f ps" \
          $macro_hold_extra [sta::worst_slack -min]]
