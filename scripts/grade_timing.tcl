# ----------------------------------------------------------------------------
# grade_timing.tcl    A routed layout timed at both grades in one session
# ----------------------------------------------------------------------------
#
# Reads a sign-off run's final DEF (with the flow's LEFs), its SS libraries
# and its SS parasitics, and
# times the functional mode at each period of GRADE_PERIODS (default 889 and
# 800 ps), with the port budgets of that grade, propagated clocks, OCV and the
# SDC's derates and uncertainty, as sign-off does. For each period it prints
# the failing endpoints, WNS and TNS by unit; for the worst path of each unit
# at the last period it prints the launch and capture clock arrival, derated
# and with the clock network's derates set to 1, so that nominal skew and
# derate stand apart.
#
# Environment: FLOW_* as the Makefile sets them, GRADE_RUN (a sign-off run
# folder, which holds layout/final.def,
# parasitics/SS.spef and timing/func/SS/sta.tcl), GRADE_OUT (folder for the
# tables), GRADE_PERIODS (optional, "period:input:output ..." in ps).

set result grade_timing

proc unit_of {name} {
    foreach {pattern unit} {
        {^g_lane\[}          lanes
        {^u_lanes?\.}        lanes
        {^u_blend\.}         blend
        {^u_detail\.}        {row stores}
        {^u_search\.}        {row stores}
        {^u_reduce\.}        reduce
        {^u_merge\.}         merge
        {^u_output\.}        output
        {^u_input\.}         input
        {^u_window\.}        window
        {^u_control\.}       control
        {^u_config\.}        config
        {^u_reset}           reset
        {^(in_|out_|scan_|rst_n)} ports
    } {
        if {[regexp $pattern $name]} { return $unit }
    }
    return other
}

proc pin_name {pin} { sta::get_full_name $pin }

proc register_group {name} {
    regsub {/[^/]+$} $name {} name
    regsub -all {\$_[A-Z_]+_$} $name {} name
    regsub -all {\[[0-9]+\]$} $name {} name
    regsub -all {_reg$} $name {} name
    return $name
}

proc by_slack {array a b} {
    upvar #0 $array values
    expr {$values($a) < $values($b) ? -1 : ($values($a) > $values($b) ? 1 : 0)}
}

if {[catch {
    set run $::env(GRADE_RUN)
    set out $::env(GRADE_OUT)
    set periods {889:355:400 800:320:360}
    if {[info exists ::env(GRADE_PERIODS)]} { set periods $::env(GRADE_PERIODS) }
    file mkdir $out

    # The libraries of sign-off's SS timing run, as it read them
    set sta_tcl [file join $run timing/func/SS/sta.tcl]
    set sta_libs {}
    foreach line [split [read [set channel [open $sta_tcl]]] \n] {
        if {[regexp {^set ::so::libs (.*)$} $line -> list]} { set sta_libs [subst -nocommands -nobackslashes [string range $list 6 end-1]] }
    }
    close $channel
    if {![llength $sta_libs]} { error "no library list in $sta_tcl" }
    source $::env(FLOW_BLOCK)/setup.tcl
    set def  [file join $run layout/final.def]
    set spef [file join $run parasitics/SS.spef]
    foreach file [concat $sta_libs [list $def $spef $tech_lef] $cell_lefs $macro_lefs] {
        if {![file isfile $file]} { error "missing input '$file'" }
    }

    suppress_message STA 1212
    foreach lib $sta_libs { read_liberty $lib }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def
    read_spef $spef

    set table [open [file join $out grade_timing.txt] w]
    set worst_paths {}
    foreach entry $periods {
        lassign [split $entry :] period input output
        set ::clk_period $period
        set ::input_max  $input
        set ::output_max $output
        set ::scan_held  1
        set ::clock_tree_built 1
        source constraints/hazelton_nr.sdc
        set_propagated_clock [all_clocks]
        set_operating_conditions -analysis_type on_chip_variation

        set ends [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 100.0]
        array unset count
        array unset tns
        array unset wns
        array unset worst
        array unset pairs
        array unset pair_wns
        set total 0
        set total_tns 0.0
        set wns_all 0.0
        foreach end $ends {
            set slack [expr {[$end slack] * 1e12}]
            set endpoint [pin_name [[$end vertex] pin]]
            set unit [unit_of $endpoint]
            # Every unit with an endpoint within 100 ps gets its worst slack;
            # only failing endpoints are counted and summed
            if {![info exists count($unit)]} {
                set count($unit) 0
                set tns($unit) 0.0
            }
            if {![info exists wns($unit)] || $slack < $wns($unit)} {
                set wns($unit) $slack
                set worst($unit) $end
            }
            if {$slack >= 0} continue
            incr count($unit)
            set tns($unit) [expr {$tns($unit) + $slack}]
            # Register groups: names without bit indices and cell suffixes
            set start [pin_name [sta::get_property $end startpoint]]
            set pair "[register_group $start] -> [register_group $endpoint]"
            incr pairs($pair)
            if {![info exists pair_wns($pair)] || $slack < $pair_wns($pair)} { set pair_wns($pair) $slack }
            incr total
            set total_tns [expr {$total_tns + $slack}]
            set wns_all [expr {min($wns_all, $slack)}]
        }
        puts $table [format "period %s ps (input %s ps, output %s ps): %d failing endpoints, WNS %.1f ps, TNS %.2f ns" \
                         $period $input $output $total $wns_all [expr {$total_tns / 1000.0}]]
        puts $table [format "  %-12s %9s %10s %10s" unit failing "worst ps" "TNS ns"]
        foreach unit [lsort [array names count]] {
            puts $table [format "  %-12s %9d %10.1f %10.2f" $unit $count($unit) $wns($unit) [expr {$tns($unit) / 1000.0}]]
        }
        # The worst path of the whole design at this period, as sign-off reports it
        set top [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
        foreach end $top {
            puts $table [format "  worst path: %s -> %s, slack %.1f ps" \
                             [pin_name [sta::get_property $end startpoint]] [pin_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}]]
        }
        puts $table "  failing paths by register group (worst first)"
        foreach pair [lsort -command [list by_slack pair_wns] [array names pairs]] {
            puts $table [format "    %8.1f ps %5d  %s" $pair_wns($pair) $pairs($pair) $pair]
        }
        puts $table ""
        set worst_paths {}
        foreach unit [lsort [array names worst]] {
            set end $worst($unit)
            set start_pin [sta::get_property $end startpoint]
            lappend worst_paths [list $unit [pin_name $start_pin] [pin_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}]]
        }
    }

    # Clock arrival of the worst path of each unit at the last period, with
    # the SDC's derates and then with the clock network's derates at 1
    proc arrivals {from to} {
        regsub {/[^/]+$} $from /CLK clock_pin
        with_output_to_variable report {
            report_checks -path_delay max -from [get_pins $clock_pin] -to [get_pins $to] -format full -digits 2
        }
        # The report gives the launching and the capturing clock network
        # delay, in that order, and the slack
        set delays [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $report]
        if {[llength $delays] != 4 || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack]} {
            error "unread report of $from -> $to:\n$report"
        }
        # The pessimism of the shared clock path is given back on the
        # capture side; a path without a shared part has no such line
        set credit 0.0
        regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit
        list [lindex $delays 1] [lindex $delays 3] $slack $credit
    }
    set derated {}
    foreach path $worst_paths {
        lassign $path unit from to slack
        # A port has no clock pin
        if {[unit_of $from] eq "ports" || [unit_of $to] eq "ports"} {
            lappend derated {}
        } else {
            lappend derated [arrivals $from $to]
        }
    }
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -clock -early 1.0 $kind
        set_timing_derate -clock -late  1.0 $kind
    }
    puts $table "worst path of each unit at [lindex [split [lindex $periods end] :] 0] ps: clock arrival (ps) at launch and capture"
    puts $table "  (skew is launch less capture; crpr is the shared-path pessimism given back, which the slack includes)"
    puts $table [format "  %-12s %8s %8s %8s %8s %8s %8s %8s %8s  %s" unit slack launch capture skew crpr "nom.lau" "nom.cap" "nom.skew" path]
    foreach path $worst_paths figures $derated {
        lassign $path unit from to slack
        if {![llength $figures]} {
            puts $table [format "  %-12s %8.1f %8s %8s %8s %8s %8s %8s %8s  %s -> %s" $unit $slack - - - - - - - $from $to]
            continue
        }
        lassign $figures launch capture - credit
        lassign [arrivals $from $to] nominal_launch nominal_capture
        puts $table [format "  %-12s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s -> %s" $unit $slack \
                         $launch $capture [expr {$launch - $capture}] $credit \
                         $nominal_launch $nominal_capture [expr {$nominal_launch - $nominal_capture}] $from $to]
    }
    close $table
    puts [read [set channel [open [file join $out grade_timing.txt]]]]
    close $channel
} message]} {
    puts "$result: FAIL, $message"
    exit 1
}
puts "$result: PASS"
