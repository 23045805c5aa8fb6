# ----------------------------------------------------------------------------
# scan_in_hold.tcl    Hold at FF of the scan inputs and the rest
# ----------------------------------------------------------------------------
#
# Times one mode (SCAN_IN_HOLD_MODE) of a sign-off run (GRADE_RUN) at FF,
# with that run's libraries, constraints, final DEF and FF parasitics.
# Each mode gets a session of its own, as in sign-off, because a second
# mode in one session moved the scan inputs' slack by 3.6 ps.
# SCAN_IN_HOLD_SDC names an extra constraints file that is read after the
# mode's own.

set result scan_in_hold

proc sta_list {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[regexp "^set ::so::$name \\\[list (.*)\\\]\$" $line -> list]} {
            return [subst -nocommands -nobackslashes $list]
        }
    }
    error "no $name list in $file"
}

proc ps {end} { expr {[$end slack] * 1e12} }

if {[catch {
    source $::env(FLOW_BLOCK)/setup.tcl
    set run  $::env(GRADE_RUN)
    set mode $::env(SCAN_IN_HOLD_MODE)
    set sta_tcl [file join $run timing/$mode/FF/sta.tcl]
    if {![file isfile $sta_tcl]} { error "missing input '$sta_tcl'" }
    set sta_libs [sta_list $sta_tcl libs]
    set sdcs     [sta_list $sta_tcl sdc]
    if {![llength $sta_libs] || ![llength $sdcs]} { error "empty library or constraints list in $sta_tcl" }
    if {[info exists ::env(SCAN_IN_HOLD_SDC)] && $::env(SCAN_IN_HOLD_SDC) ne ""} {
        lappend sdcs $::env(SCAN_IN_HOLD_SDC)
    }
    set def  [file join $run layout/final.def]
    set spef [file join $run parasitics/FF.spef]
    foreach file [concat $sta_libs $sdcs [list $def $spef]] {
        if {![file isfile $file]} { error "missing input '$file'" }
    }

    suppress_message STA 1212
    foreach lib $sta_libs { read_liberty $lib }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def
    read_spef $spef
    set ::clock_tree_built 1
    foreach sdc $sdcs { source $sdc }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    # Scan inputs to the first flops of their chains
    set inputs {}
    set first_flops {}
    foreach port [get_ports scan_in*] {
        foreach end [find_timing_paths -path_delay min -from $port -group_path_count 1] {
            set endpoint [get_full_name [$end endpoint]]
            lappend inputs [list [ps $end] [get_full_name $port] $endpoint]
            lappend first_flops $endpoint
        }
    }
    if {$mode eq "shift" && [llength $inputs] != 16} { error "[llength $inputs] scan inputs timed in shift, not 16" }
    set inputs [lsort -real -index 0 $inputs]
    foreach path [lrange $inputs 0 2] {
        puts [format "scan_in hold FF %s %+.1f ps %s -> %s" $mode {*}$path]
    }

    # Every other endpoint
    set rest {}
    foreach end [find_timing_paths -path_delay min -group_path_count 64 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [$end endpoint]]
        if {$endpoint in $first_flops} continue
        set rest [list [ps $end] [get_full_name [$end startpoint]] $endpoint]
        break
    }
    if {![llength $rest]} { error "no endpoint in $mode besides the scan inputs' first flops" }

    if {[llength $inputs]} {
        puts [format "scan_in_hold figure %s inputs %.3f %s -> %s" $mode {*}[lindex $inputs 0]]
    }
    puts [format "scan_in_hold figure %s rest %.3f %s -> %s" $mode {*}$rest]
} message]} {
    puts "$result: FAIL, $message"
    exit 1
}
puts "$result: timed $mode"
