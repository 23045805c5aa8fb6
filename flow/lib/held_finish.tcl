# ----------------------------------------------------------------------------
# held_finish.tcl    Final database and views from a spliced DEF
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(HELD_FINISH_DEF)

set stage_corners $repair_corners
define_corners {*}$stage_corners
foreach corner $repair_corners {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

set flow_stage       route
set clock_tree_built 1
set ::layout_scan_free 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/lib/report.tcl
source $::env(FLOW_BLOCK)/clock.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [format "held_finish: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_stage final
report_clock_tree final
check_antennas -report_file $build_dir/reports/final_antennas.txt

# A metal-only fix may mend hold with spare buffers only. HELD_REPAIR_OUT
# asks for the register inputs whose hold slack is under HELD_REPAIR_MARGIN
# (ps) at either corner, each with the free spare BUFx2 nearest to it.
if {[info exists ::env(HELD_REPAIR_OUT)]} {
    set block [ord::get_db_block]
    set margin $::env(HELD_REPAIR_MARGIN)
    set taken {}
    set file [open $::env(HELD_REPAIR_OUT) w]
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set pin [$path_end endpoint]
        if {[$pin is_top_level_port]} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach spare [$block getInsts] {
            set name [$spare getName]
            if {![string match spare_*_buf_* $name] || [dict exists $taken $name]} continue
            set out [[$spare findITerm Y] getNet]
            if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
            lassign [$spare getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "held_finish: no free spare buffer for [get_full_name $pin]"
        }
        dict set taken $best 1
        puts $file [list [$inst getName] [get_name [$pin port]] $best]
        puts [format "held_finish: hold %.1f ps at %s, spare %s %.1f um away" [expr {[$path_end slack] * 1e12}] \
                  [get_full_name $pin] $best [expr {$best_distance / 1000.0}]]
    }
    close $file
}

# Unused spares and the tie nets stay out of reach of later repair steps
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    $inst setDoNotTouch [expr {!$used}]
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
