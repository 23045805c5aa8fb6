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

# Spare groups that follow the logic they serve are added at its registers
# and fixed, and detailed placement works around them
source flow/lib/spare_groups.tcl
set spare_placed 1
source $::env(FLOW_BLOCK)/spares.tcl
if {$spare_extras > 0} {
    set all_groups   $spare_groups
    set spare_groups [lrange $all_groups end-[expr {$spare_extras - 1}] end]
    lassign [spare_create] extras tie_nets
    spare_legalize $extras
    foreach inst $extras {
        $inst setPlacementStatus FIRM
    }
    spare_protect $extras $tie_nets
    lassign [spare_reach $extras] reach farthest
    set spare_groups $all_groups

    # A group at the median of a dense unit can be pushed aside by its own
    # registers, so this bound is looser than the floorplan's 6 um
    if {$reach > 8.0} {
        error [format "global_place: %s lies %.1f um from its group's centre, over 8.0 um" $farthest $reach]
    }
    spare_write_plan $build_dir/reports/spare_plan.tcl
    puts [format "global_place: %d spare cells in %d groups at their logic, farthest %.1f um from its centre" \
              [llength $extras] $spare_extras $reach]
}

# Global placement leaves some cells where none can stand, such as in the
# halo gap between two macros that stand back to back, and the spare check
# of CI found a flop there 33 um from every group. The stage therefore ends
# legalized, so that its database and the checks on it see legal places.
detailed_placement

estimate_parasitics -placement
report_stage gplace

write_db      $build_dir/gplace.odb
write_def     $build_dir/gplace.def
write_verilog $build_dir/gplace.v
