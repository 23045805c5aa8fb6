# ----------------------------------------------------------------------------
# report.tcl    Area, threshold mix and setup timing of a stage
# ----------------------------------------------------------------------------

# Area, utilization and threshold mix, then WNS, TNS and the worst paths by
# start and end, each with its logic depth (cells between the two ends)
proc report_stage {stage {path_count 30}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flavors {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set report [open $::build_dir/reports/$stage.txt w]
    puts $report [format "%-22s %12d" "logic cells" $cells]
    puts $report [format "%-22s %12.1f um2" "cell area" $cell_area]
    puts $report [format "%-22s %12.1f um2" "macro area" $macro_area]
    puts $report [format "%-22s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    dict for {flavor count} $flavors {
        puts $report [format "%-22s %12d %11.1f %%" "cells ${flavor}VT" $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    puts $report [format "%-22s %12.1f ps" "worst slack at SS" [sta::worst_slack -max]]
    puts $report [format "%-22s %12.1f ps" "TNS at SS" [sta::total_negative_slack -max]]
    puts $report ""

    puts $report [format "%9s  %5s  %-58s %s" "slack ps" "depth" "start" "end"]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                          -endpoint_path_count 1 -sort_by_slack] {
        set ends [list [[$path_end startpoint] instance] [[$path_end endpoint] instance]]
        set depth {}
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            if {$inst ni $ends && $inst ni $depth} {
                lappend depth $inst
            }
        }
        puts $report [format "%9.1f  %5d  %-58s %s" [expr {1e12 * [$path_end slack]}] [llength $depth] \
                          [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
    close $report

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        > $::build_dir/reports/${stage}_paths.txt
}
