# ----------------------------------------------------------------------------
# clock_latency.tcl    Clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------
#
# Run by make clock-tree, which sets METRICS_CORNER, METRICS_DEF,
# METRICS_SPEF, METRICS_DIR and the FLOW_* variables, once per corner.

set insertion_limit 350.0
set skew_limit      80.0
set listed          10

set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set result         clock_tree

if {[catch {

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    source $::env(FLOW_BLOCK)/setup.tcl
    set corner    $::env(METRICS_CORNER)
    set def_file  $::env(METRICS_DEF)
    set spef_file [expr {[info exists ::env(METRICS_SPEF)] ? $::env(METRICS_SPEF) : ""}]
    set result    clock_tree_$corner

    if {![dict exists $corner_libs $corner]} {
        error "no libraries for corner '$corner' (corners [dict keys $corner_libs])"
    }
    set libs [concat [dict get $corner_libs $corner] $macro_libs]
    foreach file [concat [list $def_file $tech_lef] $cell_lefs $macro_lefs $libs $spef_file] {
        if {![file isfile $file]} {
            error "missing input '$file'"
        }
    }

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------

    set_thread_count $::env(FLOW_THREADS)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $def_file
    set block [ord::get_db_block]

    # A cell without a timing view would cut the clock at it
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni $physical_types} {
            dict set masters [$master getName] 1
        }
    }
    set unlinked {}
    foreach master [dict keys $masters] {
        if {![llength [get_lib_cells -quiet */$master]]} {
            lappend unlinked $master
        }
    }
    if {[llength $unlinked]} {
        error "[llength $unlinked] masters without a $corner timing view, first [lindex $unlinked 0]"
    }

    # The figures are nominal, so the derates of the constraints are removed
    read_sdc $sdc_func
    unset_timing_derate
    set_propagated_clock [all_clocks]

    set sinks [all_registers -rise_clock $clock_pin -edge_triggered -clock_pins]
    if {![llength $sinks]} {
        error "no register or macro clock pin is reached from $clock_pin"
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    # The clock nets are those that the timer finds from the port through
    # buffers and clock gates to the sinks
    set clock_nets [sta::find_all_clk_nets]
    set routed 0
    foreach net $clock_nets {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }

    if {$spef_file ne ""} {
        read_spef $spef_file
        set parasitics "SPEF [file tail $spef_file]"
    } elseif {$routed == [llength $clock_nets]} {
        # One extraction model serves every corner
        set spef_file $::env(METRICS_DIR)/[file rootname [file tail $def_file]].spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_file
        read_spef $spef_file
        set parasitics "extracted (rcx_patterns.rules)"
    } elseif {$routed == 0} {
        # Clock nets priced on the tree's own layers, as in the flow
        source $platform_dir/setRC.tcl
        set flow_stage metrics
        source $::env(FLOW_BLOCK)/clock.tcl
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -placement
        set parasitics "estimated (placement)"
    } else {
        error "$routed of [llength $clock_nets] clock nets are routed"
    }

    # Every clock net must have parasitics, whichever way they came
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $text \n] {
        if {[regexp {^ (\S+)$} $line -> driver]} {
            dict set unannotated $driver 1
        }
    }
    if {[regexp -all {Found \d+ (partially )?unannotated drivers} $text] != 2
        || [tcl::mathop::+ {*}[regexp -all -inline -- {\d+(?= (?:partially )?unannotated)} $text]] != [dict size $unannotated]} {
        error "the parasitic annotation report does not read as expected"
    }
    set bare {}
    foreach net $clock_nets {
        set iterm [$net getFirstOutput]
        if {$iterm ne "NULL"} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } elseif {[llength [$net getBTerms]]} {
            set driver [[lindex [$net getBTerms] 0] getName]
        } else {
            set driver {}
        }
        if {$driver eq {} || [dict exists $unannotated $driver]} {
            lappend bare [$net getName]
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] of [llength $clock_nets] clock nets have no parasitics, first [lindex $bare 0]"
    }

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------

    # Latest arrival of the rising clock at each sink in ps, from its edge at
    # the port, so the driving cell of the constraints is included
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        error "time unit [sta::unit_scale time] s, not ps"
    }
    set registers {}
    set macros    {}
    set unreached {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unreached [get_full_name $pin]
        } elseif {[get_property [$pin instance] ref_name] eq $macro_master} {
            dict set macros [get_full_name $pin] $arrival
        } else {
            dict set registers [get_full_name $pin] $arrival
        }
    }
    if {[llength $unreached]} {
        error "[llength $unreached] sinks without a clock arrival, first [lindex $unreached 0]"
    }

    set macro_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            incr macro_count
        }
    }
    if {$macro_count == 0} {
        error "no $macro_master in $def_file"
    }
    if {[dict size $macros] != $macro_count} {
        error "[dict size $macros] of $macro_count $macro_master clock pins are clocked by $clock_pin"
    }
    if {![dict size $registers]} {
        error "no register clock pin is reached from $clock_pin"
    }

    set ranked [lsort -real -stride 2 -index 1 [concat $registers $macros]]
    lassign [lrange $ranked 0 1] earliest min_insertion
    lassign [lrange $ranked end-1 end] latest max_insertion
    set skew [expr {$max_insertion - $min_insertion}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]

    set worst_macro {}
    dict for {pin arrival} $macros {
        if {![llength $worst_macro] || abs($arrival - $mean) > abs([lindex $worst_macro 1] - $mean)} {
            set worst_macro [list $pin $arrival]
        }
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    puts ""
    puts "Clock tree at $corner on [file tail $def_file], parasitics $parasitics"
    puts [format "  %-20s %8d (%d registers, %d macros)" sinks [expr {[llength $ranked] / 2}] \
              [dict size $registers] [dict size $macros]]
    puts [format "  %-20s %8.1f ps  %s" "max insertion" $max_insertion $latest]
    puts [format "  %-20s %8.1f ps  %s" "min insertion" $min_insertion $earliest]
    puts [format "  %-20s %8.1f ps" skew $skew]
    puts [format "  %-20s %8.1f ps" "register mean" $mean]

    puts "\nMacro clock pins (ps, and from the register mean)"
    foreach {pin arrival} [lsort -real -stride 2 -index 1 $macros] {
        puts [format "  %-40s %8.1f %+8.1f" $pin $arrival [expr {$arrival - $mean}]]
    }

    set ranked_registers [lsort -real -stride 2 -index 1 $registers]
    puts "\nLatest registers (ps)"
    foreach {arrival pin} [lreverse [lrange $ranked_registers end-[expr {2 * $listed - 1}] end]] {
        puts [format "  %-70s %8.1f" $pin $arrival]
    }
    puts "\nEarliest registers (ps)"
    foreach {pin arrival} [lrange $ranked_registers 0 [expr {2 * $listed - 1}]] {
        puts [format "  %-70s %8.1f" $pin $arrival]
    }
    puts ""

    set verdict [expr {$max_insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "MISS"}]
    lassign $worst_macro macro_pin macro_arrival
    lassign [lrange $ranked_registers end-1 end] register_pin register_arrival
    puts [format "%s: %s insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f), min %.1f ps;\
                  worst macro %s %.1f ps (%+.1f from the register mean); latest register %s %.1f ps;\
                  %d sinks; parasitics %s; %s" \
              $result $verdict $max_insertion $insertion_limit $skew $skew_limit $min_insertion \
              $macro_pin $macro_arrival [expr {$macro_arrival - $mean}] $register_pin $register_arrival \
              [expr {[llength $ranked] / 2}] $parasitics $def_file]

} error]} {
    puts "$result: FAIL $error"
    exit 1
}

exit [expr {$verdict ne "PASS"}]
