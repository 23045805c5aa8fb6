# ----------------------------------------------------------------------------
# spare_cells.tcl    Spare-cell groups on a placed or routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input      $::env(SPARES_START)
set stage_corners    $repair_corners
set flow_stage       route
set clock_tree_built 1
source flow/lib/read.tcl
source $::env(FLOW_BLOCK)/clock.tcl
set_propagated_clock [all_clocks]
source flow/lib/eco_netlist.tcl
source flow/lib/spare_groups.tcl
source $::env(FLOW_BLOCK)/spares.tcl

set out_dir $::env(SPARES_OUT)
file mkdir $out_dir
set block [ord::get_db_block]

# A placed database has no fill yet, and gets none here
set start_places [eco_record_places]
set filled 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        set filled 1
        break
    }
}
remove_fillers

# ----------------------------------------------------------------------------
# Cells and tie nets
# ----------------------------------------------------------------------------

lassign [spare_create] spares tie_nets

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every start cell is locked, so the spares take the free sites that the
# fill held
spare_legalize $spares
set moved [eco_moved $start_places "placement"]
if {[llength $moved]} {
    error "spare_cells: [llength $moved] start cells moved"
}
if {$filled} {
    filler_placement $fill_cells
}
global_connect
lassign [spare_reach $spares] distance name
puts [format "spare_cells: farthest spare %s, %.1f um from its group's centre" $name $distance]

spare_report $out_dir/spare_cells.txt $spares

set file [open $out_dir/nets.txt w]
puts $file [join $tie_nets "\n"]
close $file

set file [open $out_dir/pins.txt w]
foreach name $tie_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        puts $file "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
}
close $file

spare_protect $spares $tie_nets

write_db  $out_dir/patched.odb
write_def $out_dir/patched.def
