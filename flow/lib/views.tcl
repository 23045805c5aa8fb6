# ----------------------------------------------------------------------------
# views.tcl    Hand-off views of one corner or mode
# ----------------------------------------------------------------------------

# A session holds one corner, since with several loaded the fast model
# takes the slow clock-to-output delays. The ports are ideal drivers, as the
# constraints allow for the models. The functional sessions write the
# timing models, the first of them the abstract too; each mode's session
# writes its constraints.
source $::env(FLOW_BLOCK)/setup.tcl
set view_corner      $::env(VIEW_CORNER)
set view_mode        $::env(VIEW_MODE)
set sdc_func         constraints/${design_name}_$view_mode.sdc
set ideal_drivers    1
set stage_input      $build_dir/final.odb
set stage_corners    [list $view_corner]
set flow_stage       route
set clock_tree_built 1
source flow/lib/read.tcl
source $::env(FLOW_BLOCK)/clock.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set views_dir $build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

write_sdc -map_hpins $views_dir/${design_name}_$view_mode.sdc

# ----------------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------------

if {$view_mode eq "func"} {
    write_timing_model -corner $view_corner -library_name ${design_name}_$view_corner \
        $views_dir/${design_name}_$view_corner.lib
    if {$view_corner eq [lindex $repair_corners 0]} {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    }
}
