# ----------------------------------------------------------------------------
# final.tcl    Repairs on the routed database and the final views
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input      $build_dir/route.odb
set stage_corners    $repair_corners
set flow_stage       route
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/report.tcl
source $::env(FLOW_BLOCK)/clock.tcl
set_propagated_clock [all_clocks]

# Timing on extracted wires, then the block's repairs
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
source $::env(FLOW_BLOCK)/eco_route.tcl

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage final
report_clock_tree final
check_antennas -report_file $build_dir/reports/final_antennas.txt

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# Parasitics for the power figures, with their couplings
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
