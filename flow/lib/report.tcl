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
        # Fill and decap cells are left out of the area
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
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
    if {[info exists ::clock_tree_built]} {
        puts $report [format "%-22s %12.1f ps" "worst hold slack" [sta::worst_slack -min]]
        puts $report [format "%-22s %12.1f ps" "hold TNS" [sta::total_negative_slack -min]]
    }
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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Arrival of the rising clock at a pin, midway between early and late, in
# ps; empty where the clock does not reach it
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($::clock_pin ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2}
}

# Insertion and skew at each corner over the register and macro clock pins,
# and how far the registers at ports lie from the mean of the registers
proc report_clock_tree {stage} {
    set sinks [all_registers -rise_clock $::clock_pin -edge_triggered -clock_pins]
    set port_registers {}
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {![$pin is_top_level_port]} {
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }

    set report [open $::build_dir/reports/${stage}_clock.txt w]
    puts $report [format "%-6s %7s %9s %9s %9s %9s %9s %9s" corner sinks "mean ps" "min ps" "max ps" \
                      "skew ps" "regs ps" "ports ps"]
    set details {}
    foreach corner $::stage_corners {
        set registers {}
        set macros {}
        foreach pin $sinks {
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq {}} continue
            if {[get_property [$pin instance] ref_name] eq $::macro_master} {
                dict set macros [get_full_name $pin] $arrival
            } else {
                dict set registers [get_full_name $pin] $arrival
            }
        }
        set values [dict values $registers]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set all    [lsort -real [concat $values [dict values $macros]]]
        set ranked [lsort -real $values]

        set port_offset 0.0
        dict for {pin arrival} $registers {
            if {[dict exists $port_registers [file dirname $pin]]} {
                set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
            }
        }
        puts $report [format "%-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner [llength $all] $mean \
                          [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] \
                          [expr {[lindex $ranked end] - [lindex $ranked 0]}] $port_offset]
        dict set details $corner [list $registers $macros $mean]
    }

    foreach corner $::stage_corners {
        lassign [dict get $details $corner] registers macros mean
        puts $report "\nMacro clock pins at $corner, against the register mean of [format %.1f $mean] ps"
        dict for {pin arrival} $macros {
            puts $report [format "  %-40s %8.1f %+8.1f" $pin $arrival [expr {$arrival - $mean}]]
        }
        set ranked [lsort -real -stride 2 -index 1 $registers]
        puts $report "Earliest and latest registers at $corner"
        foreach {pin arrival} [concat [lrange $ranked 0 19] [lrange $ranked end-19 end]] {
            puts $report [format "  %-70s %8.1f" $pin $arrival]
        }
    }
    close $report
}
