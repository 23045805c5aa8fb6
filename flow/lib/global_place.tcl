# ----------------------------------------------------------------------------
# global_place.tcl    Global placement and scan chains stitched by location
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input $build_dir/floorplan.odb
set flow_stage  place
source flow/lib/read.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source $::env(FLOW_BLOCK)/clock.tcl

# A first pass by wire length gives the flops the places that the chains
# are stitched by
global_placement -density $place_density
scan_stitch

# The timing-driven pass goes on from there with the chains in
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
report_stage gplace

write_db      $build_dir/gplace.odb
write_def     $build_dir/gplace.def
write_verilog $build_dir/gplace.v
