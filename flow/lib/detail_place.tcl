# ----------------------------------------------------------------------------
# detail_place.tcl    Design repair, legal placement and timing at SS
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input $build_dir/gplace.odb
set flow_stage  place
source flow/lib/read.tcl
source flow/lib/report.tcl
source $::env(FLOW_BLOCK)/clock.tcl

estimate_parasitics -placement
source $::env(FLOW_BLOCK)/eco.tcl

detailed_placement
check_placement

estimate_parasitics -placement
report_stage place

write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog $build_dir/place.v
