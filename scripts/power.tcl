# ----------------------------------------------------------------------------
# power.tcl    Standard-cell power of the load runs at TT
# ----------------------------------------------------------------------------
#
# Run by make power, which sets POWER_NETLIST, POWER_DEF, POWER_DIR, the
# optional POWER_SPEF and the FLOW_* variables. POWER_DIR holds each load's
# activity file and logs, and takes the reports.

set step       power
set output_dir $::env(POWER_DIR)
source [file join [file dirname [info script]] power_design.tcl]

# ----------------------------------------------------------------------------
# Loads and targets
# ----------------------------------------------------------------------------

# Bench run and name of each load, full load first
set loads {
    workload {full load}
    idle     {idle}
    half     {half load}
    quarter  {2 of 5}
}

# Full load at most 24.55 pJ a cycle at 1.25 GHz, in mW, and ratios to full
# load in percent. Each lower bound, base plus a share of the
# idle ratio, follows from the pixel rates, 0.5 and 0.4 pixel per cycle
# against 0.794 at full load on 1,040-column stripes, since a pixel costs
# the same energy at every rate (specification, sections 12.2 and 18.10).
set limit_mw(workload)   30.7
set limit(idle)          15.0
set limit(half)          60.0
set bound_base(half)     62.9
set bound_idle(half)     0.371
set bound_base(quarter)  50.3
set bound_idle(quarter)  0.497

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

foreach {run name} $loads {
    set activity [annotate $run]
    set result($run) [dict merge [group_power $run] [dict remove $activity high]]
    puts "power: $name measured"
}
set full_mw [lindex [dict get $result(workload) cells] 3]
if {$full_mw <= 0} {
    fail "no full-load power"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set idle_ratio [expr {100.0 * [lindex [dict get $result(idle) cells] 3] / $full_mw}]
set missed {}
set lines {}
lappend lines "Hazelton-NR standard-cell power at TT (0.7 V, 25 C)" ""
lappend lines [format "%-12s %s" Netlist $netlist]
lappend lines [format "%-12s %s" Layout $def_file]
lappend lines [format "%-12s %s" Parasitics $parasitics]
lappend lines [format "%-12s %s" Clock $clock_mode]
lappend lines [format "%-12s %s ns in the bench runs" Period $::env(POWER_PERIOD_NS)]
lappend lines [format "%-12s %s" Activity "zero-delay four-state simulation of the netlist, one bench run a load"]
lappend lines ""
lappend lines [format "%-10s %9s %9s %9s %9s %9s %8s %7s %7s  %s" \
    Load "Cells mW" Internal Switching Leakage "Macro mW" Ratio Limit Bound Result]
foreach {run name} $loads {
    lassign [dict get $result($run) cells] internal switching leakage total
    set ratio [expr {100.0 * $total / $full_mw}]
    set limit_text -
    set bound_text -
    set verdict -
    if {[info exists limit_mw($run)]} {
        set limit_text [format %.1fmW $limit_mw($run)]
        set verdict [expr {$total <= $limit_mw($run) ? "pass" : "MISS"}]
        if {$verdict eq "MISS"} {
            lappend missed $name
        }
    }
    if {[info exists limit($run)]} {
        set limit_text [format %.1f%% $limit($run)]
        set verdict [expr {$ratio <= $limit($run) ? "pass" : "MISS"}]
        if {$verdict eq "MISS"} {
            lappend missed $name
        }
    }
    if {[info exists bound_base($run)]} {
        set bound_text [format %.1f%% [expr {$bound_base($run) + $bound_idle($run) * $idle_ratio}]]
    }
    lappend lines [format "%-10s %9.3f %9.3f %9.3f %9.4f %9.3f %7.1f%% %7s %7s  %s" \
        $name $total $internal $switching $leakage [dict get $result($run) macros] \
        $ratio $limit_text $bound_text $verdict]
}
lappend lines ""
lappend lines "Bound: the lowest ratio that the pixel rate allows (specification, section 18.10),"
lappend lines "$bound_base(half) % + $bound_idle(half) x idle ratio at half load and\
    $bound_base(quarter) % + $bound_idle(quarter) x idle ratio at 2 of 5."
lappend lines "Release 4.0 read 69.1 % at half load against its bound of 64.1 %."
lappend lines "Macro power is listed apart and is not part of the ratios."
lappend lines ""
lappend lines [format "%-10s %-9s %-18s %10s  %s" Load Run "Window ns" "Length ns" "Nets annotated"]
foreach {run name} $loads {
    set from [dict get $result($run) from]
    set to [dict get $result($run) to]
    lappend lines [format "%-10s %-9s %-18s %10d  %d of %d (%.1f %%), file %s.saif" \
        $name $run "$from to $to" [expr {$to - $from}] [dict get $result($run) found] \
        $signal_nets [dict get $result($run) share] $run]
}

set channel [open $power_dir/power.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts ""

# A miss fails the script as well, after the table, since every target
# must be met for sign-off
if {[llength $missed]} {
    puts "power: MISS [join $missed {, }]"
    exit 1
}
puts "power: every target met"
