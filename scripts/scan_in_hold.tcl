# ----------------------------------------------------------------------------
# scan_in_hold.tcl    Hold of the scan inputs at FF
# ----------------------------------------------------------------------------
#
# Times the hold paths from each scan_in port to its first flop in shift
# mode, on a sign-off run's final DEF with its FF libraries and FF
# parasitics, and prints the three worst. GRADE_RUN names the run folder.

set result scan_in_hold

if {[catch {
    source $::env(FLOW_BLOCK)/setup.tcl
    set run $::env(GRADE_RUN)
    set sta_tcl [file join $run timing/shift/FF/sta.tcl]
    set sta_libs {}
    set channel [open $sta_tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set ::so::libs (.*)$} $line -> list]} { set sta_libs [string range $list 6 end-1] }
    }
    close $channel
    if {![llength $sta_libs]} { error "no library list in $sta_tcl" }
    set def  [file join $run layout/final.def]
    set spef [file join $run parasitics/FF.spef]
    foreach file [concat $sta_libs [list $def $spef]] {
        if {![file isfile $file]} { error "missing input '$file'" }
    }

    foreach lib $sta_libs { read_liberty $lib }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def
    read_spef $spef
    set ::clock_tree_built 1
    source constraints/hazelton_nr_shift.sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    set worst {}
    foreach port [get_ports scan_in*] {
        foreach end [find_timing_paths -path_delay min -from $port -group_path_count 1] {
            lappend worst [list [expr {[$end slack] * 1e12}] [get_full_name $port] [get_full_name [$end endpoint]]]
        }
    }
    if {[llength $worst] != 16} { error "[llength $worst] scan inputs timed, not 16" }
    foreach path [lrange [lsort -real -index 0 $worst] 0 2] {
        puts [format "scan_in hold FF %+.1f ps %s -> %s" {*}$path]
    }
} message]} {
    puts "$result: FAIL, $message"
    exit 1
}
puts "$result: PASS"
