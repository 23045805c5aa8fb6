# ----------------------------------------------------------------------------
# power_design.tcl    Layout, parasitics and load activity at TT
# ----------------------------------------------------------------------------
#
# Sourced by power.tcl and power_breakdown.tcl, which set step (the name in
# their messages) and output_dir (where reports and an extraction go) first.
# The environment gives POWER_NETLIST, POWER_DEF, POWER_DIR, the optional
# POWER_SPEF and the FLOW_* variables.

source $::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set netlist   $::env(POWER_NETLIST)
set def_file  $::env(POWER_DEF)
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set power_dir $::env(POWER_DIR)

proc fail {message} {
    puts "$::step: FAIL, $message"
    exit 1
}

proc read_file {path what} {
    if {![file readable $path]} {
        fail "no $what '$path'"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The one value of a line "PREFIX value" in a log
proc log_value {text prefix path} {
    set values {}
    foreach line [split $text "\n"] {
        if {[string first "$prefix " $line] == 0} {
            lappend values [string range $line [string length "$prefix "] end]
        }
    }
    if {[llength $values] != 1} {
        fail "[llength $values] lines '$prefix' in $path, expected one"
    }
    return [lindex $values 0]
}

# ----------------------------------------------------------------------------
# Design at TT
# ----------------------------------------------------------------------------

if {![file readable $netlist]} {
    fail "no netlist '$netlist'"
}
set netlist_hash [lindex [exec sha256sum $netlist] 0]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [dict get $corner_libs TT] $macro_libs] {
    read_liberty $lib
}
if {![file readable $def_file]} {
    fail "no layout '$def_file'"
}
read_def $def_file

read_sdc $sdc_func
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "read from $spef_file"
} elseif {$routed_nets > 0} {
    define_process_corner -ext_model_index 0 TT
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file $output_dir/${design_name}_tt.spef
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted with rcx_patterns.rules, $routed_nets of $signal_nets nets routed"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, for development only"
}

# Without a tree the clock port drives every gate and flop, and a propagated
# clock would give them the slew of that one net, so the clock stays ideal.
set clock_pins [llength [get_pins -quiet -of_objects [get_nets clk]]]
if {$clock_pins <= 16} {
    set_propagated_clock [all_clocks]
    set clock_mode "propagated through the tree"
} else {
    set clock_mode "ideal, no tree, and the switching of the port's own net is not counted"
}

# A clock port takes its activity from the clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# ----------------------------------------------------------------------------
# Activity of one load
# ----------------------------------------------------------------------------

# The simulator's SAIF lists nets, and read_saif takes cell pins alone, so
# each net's activity is set on every pin of the net. The result holds the
# window, the annotation counts and each net's share of time high.
proc annotate {run} {
    global power_dir netlist netlist_hash signal_nets clock_ports

    # Bench run and power run
    set bench_log $power_dir/${run}_bench.log
    set power_log $power_dir/${run}_activity.log
    set saif_file $power_dir/$run.saif
    set bench [read_file $bench_log "bench log"]
    set power [read_file $power_log "power run log"]
    foreach {text path} [list $bench $bench_log $power $power_log] {
        if {[log_value $text "power netlist $netlist" $path] ne $netlist_hash} {
            fail "$path is a run of another netlist than $netlist"
        }
    }
    if {![regexp -line {^BENCH PASS$} $bench]} {
        fail "no BENCH PASS in $bench_log"
    }
    set from_ns [log_value $bench "FIGURE ${run}_start_ns" $bench_log]
    set to_ns [log_value $bench "FIGURE ${run}_end_ns" $bench_log]
    if {$to_ns <= $from_ns} {
        fail "empty window $from_ns to $to_ns ns in $bench_log"
    }
    if {[log_value $power "FIGURE ${run}_start_ns" $power_log] != $from_ns
        || [log_value $power "FIGURE ${run}_end_ns" $power_log] != $to_ns} {
        fail "the window of $power_log differs from $from_ns to $to_ns ns"
    }
    if {![regexp -line "^power window: from $from_ns\\.000 to $to_ns\\.001 ns\$" $power]} {
        fail "$power_log did not count over $from_ns to $to_ns ns"
    }
    if {[regexp -line {^(ERROR|BENCH FAIL)} $power line]} {
        fail "'$line' in $power_log"
    }

    # Activity file
    set tick_s 0
    set duration 0
    set scope {}
    set records {}
    set unparsed 0
    set units {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
    foreach line [split [read_file $saif_file "activity file"] "\n"] {
        set line [string trim $line]
        if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
            lappend records $name $t1 $tc
        } elseif {[regexp {^\(TIMESCALE (\d+) (\w+)\)$} $line -> number unit] && [dict exists $units $unit]} {
            set tick_s [expr {$number * [dict get $units $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
            lappend scope $instance
        } elseif {![regexp {^(\)*|\(NET|\(SAIFILE|\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DIVIDER|DATE|VENDOR) .*)$} $line]} {
            incr unparsed
        }
    }
    if {$unparsed > 0} {
        fail "$unparsed unparsed lines in $saif_file"
    }
    if {$scope ne {hazelton_nr_tb dut}} {
        fail "$saif_file covers [join $scope /], not hazelton_nr_tb/dut"
    }
    set length_s [expr {$duration * $tick_s}]
    if {$length_s <= 0} {
        fail "$saif_file has no time scale or an empty window"
    }
    # The bench gives the window in whole ns around its first and last edge,
    # and the idle run ends itself at its last edge, so the file may be up to
    # one ns shorter than the window.
    set span_ns [expr {$length_s * 1e9}]
    if {$span_ns > $to_ns - $from_ns + 1e-3 || $span_ns < $to_ns - $from_ns - 1.0} {
        fail "$saif_file spans [format %.3f $span_ns] ns, not the window $from_ns to $to_ns ns"
    }

    # Activity onto pins and input ports
    unset_power_activity -pins [get_pins -hierarchical *]
    unset_power_activity -input_ports [all_inputs -no_clocks]
    set per_unit [expr {[sta::unit_scale time] / $length_s}]
    set found 0
    set high {}
    foreach {name t1 tc} $records {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        incr found
        set density [expr {$tc * $per_unit}]
        set duty [expr {double($t1) / $duration}]
        dict set high [get_full_name $net] $duty
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" && $name ni $clock_ports} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
    set file_nets [expr {[llength $records] / 3}]
    set share [expr {100.0 * $found / $signal_nets}]
    if {$share < 90.0} {
        fail "$found of $signal_nets nets ([format %.1f $share] %) annotated from $saif_file"
    }
    if {$found < 0.9 * $file_nets} {
        fail "$saif_file names $file_nets nets, of which only $found are in the layout"
    }

    return [dict create from $from_ns to $to_ns found $found file_nets $file_nets \
                share $share high $high]
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

# Standard cells in mW as internal, switching, leakage and total, from the
# Sequential, Combinational and Clock groups of the report, and the macros'
# total apart
proc group_power {run} {
    global output_dir

    set report_file $output_dir/${run}_power.txt
    report_power -digits 4 > $report_file
    set groups {}
    foreach line [split [read_file $report_file "power report"] "\n"] {
        set number {([-+0-9.eE]+)}
        if {[regexp "^(\\w+)\\s+$number\\s+$number\\s+$number\\s+$number\\s+\[0-9.\]+%\$" $line -> group internal switching leakage total]} {
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            fail "no $group line in $report_file"
        }
    }
    set sum 0.0
    dict for {group values} $groups {
        if {$group ne "Total"} {
            set sum [expr {$sum + [lindex $values 3]}]
        }
    }
    set total [lindex [dict get $groups Total] 3]
    if {abs($sum - $total) > 0.001 * $total} {
        fail "the groups of $report_file do not add up to its total"
    }

    set cells {0.0 0.0 0.0 0.0}
    foreach group {Sequential Combinational Clock} {
        set values [dict get $groups $group]
        set cells [lmap value $cells part $values {expr {$value + $part * 1e3}}]
    }
    set macros [expr {[lindex [dict get $groups Macro] 3] * 1e3}]

    return [dict create cells $cells macros $macros]
}
