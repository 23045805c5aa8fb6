# ----------------------------------------------------------------------------
# eco_layout.tcl    Functional ECO on the frozen routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input      $::env(ECO_START)
set stage_corners    $repair_corners
set flow_stage       route
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/report.tcl
source $::env(FLOW_BLOCK)/clock.tcl
set_propagated_clock [all_clocks]
source flow/lib/eco_netlist.tcl
source $::env(ECO_EDITS)

file mkdir $build_dir/reports
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [format "eco start: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set start_places [eco_record_places]
remove_fillers
global_route -start_incremental
eco_apply

# ----------------------------------------------------------------------------
# Placement, clock and scan
# ----------------------------------------------------------------------------

eco_seed_locations $eco_added
eco_legalize $eco_added
eco_moved $start_places "placement"
eco_clock_and_scan

set report [open $build_dir/reports/eco_cells.txt w]
foreach inst $eco_added {
    lassign [$inst getLocation] x y
    puts $report [format "added    %-50s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
foreach entry $eco_removed {
    puts $report [format "removed  %-50s %s" {*}$entry]
}
foreach entry $eco_stitched {
    puts $report [format "scan     %-50s ahead of %s, clock leaf of %s" {*}$entry]
}
close $report

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets taken off, [dict size $eco_touched] nets touched"
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $route_iterations -verbose 1

for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    global_route -start_incremental
    repair_antennas -ratio_margin $antenna_margin
    eco_legalize {}
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter $route_iterations -verbose 1
}

filler_placement $fill_cells
global_connect
eco_moved $start_places "routing"

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The frozen cells keep their size and place. Setup repair may buffer and
# size the new cells only. A hold miss gets one buffer ahead of its end
# pin, since repair_timing -hold also pads ends across the whole block
# that meet hold narrowly.
proc eco_hold_buffers {margin master {only {}}} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set pin [$path_end endpoint]
        if {[$pin is_top_level_port]} continue
        if {$only ne {} && ![dict exists $only [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
        lappend pins [get_full_name $pin]
    }
    foreach pin [lsort -unique $pins] {
        insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name eco1_hold -net_name eco1_hold
    }
    return [llength [lsort -unique $pins]]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [format "eco routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set new_cells {}
foreach inst $eco_added {
    dict set new_cells [$inst getName] 1
}
set hold_master BUFx2_ASAP7_75t_R

# Sign-off read the scan links into the new registers 3.2 ps below this
# stage's timing (run record eco1), so the registers that the ECO added,
# changed or stitched get a wider hold margin than the rest
set register_hold_margin 6
set eco_registers {}
foreach flop $eco_flops {
    dict set eco_registers [lindex $flop 0] 1
}
foreach edit $eco_pins {
    dict set eco_registers [lindex $edit 0] 1
}
foreach entry $eco_stitched {
    dict set eco_registers [string map {\\ {}} [lindex $entry 1]] 1
}

proc eco_register_hold_misses {margin registers} {
    set misses 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 \
                          -endpoint_path_count 1] {
        set pin [$path_end endpoint]
        if {![$pin is_top_level_port] && [dict exists $registers [string map {\\ {}} [get_full_name [$pin instance]]]]} {
            incr misses
        }
    }
    return $misses
}

set eco_round 0
while {$eco_round < $eco_rounds
       && ([sta::worst_slack -max] < $eco_setup_margin || [sta::worst_slack -min] < $eco_hold_margin
           || [eco_register_hold_misses $register_hold_margin $eco_registers])} {
    puts [format "eco round %d: setup %.1f ps, hold %.1f ps" $eco_round [sta::worst_slack -max] [sta::worst_slack -min]]
    set start_cells {}
    set known $new_cells
    foreach inst [$block getInsts] {
        dict set known [$inst getName] 1
        if {![dict exists $new_cells [$inst getName]] && ![regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
            lappend start_cells [$inst getName]
        }
    }
    remove_fillers
    global_route -start_incremental
    if {[sta::worst_slack -max] < $eco_setup_margin} {
        set_dont_touch [get_cells $start_cells]
        repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
        unset_dont_touch [get_cells $start_cells]
        eco_restore $start_places [eco_moved $start_places "setup repair"]
    }
    puts "eco round $eco_round: [eco_hold_buffers $eco_hold_margin $hold_master] hold buffers,\
          [eco_hold_buffers $register_hold_margin $hold_master $eco_registers] at the ECO's registers"
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            dict set new_cells [$inst getName] 1
        }
    }
    set moving {}
    foreach name [dict keys $new_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend moving $inst
        }
    }
    eco_legalize $moving
    eco_moved $start_places "legalization"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter $route_iterations -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    incr eco_round
}
puts [format "eco: %d repair rounds, setup %.1f ps, hold %.1f ps" $eco_round [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco: [dict size $new_cells] cells added in all"

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

report_stage final
report_clock_tree final
check_antennas -report_file $build_dir/reports/final_antennas.txt

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
