# ----------------------------------------------------------------------------
# scan_chains.tcl    Scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/scan_chains.tcl NETLIST CHAINS_FILE
#
# CHAINS_FILE gets one line a chain (chain, length, inversions) for the
# shift testbench.

lassign $argv netlist_file chains_file
if {$netlist_file eq "" || $chains_file eq ""} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST CHAINS_FILE"
    exit 2
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set channel [open $netlist_file r]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text

# Scan flops shift SI to QN, buffers pass A to Y, inverters invert it
set flop_pattern     {^SDF[HL]x}
set buffer_pattern   {^(BUFx|HB[0-9])}
set inverter_pattern {^(INVx|CKINVDCx)}

set alias {}
set loads {}
set output_net {}
set flops {}
set spare_data {}
set chain_count 0

foreach statement [split $text ";"] {
    set statement [string trim $statement]

    if {[regexp {^input\s+\[(\d+):(\d+)\]\s+scan_in$} $statement -> high low]} {
        set chain_count [expr {abs($high - $low) + 1}]
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        dict lappend alias $left $right
        dict lappend alias $right $left
        continue
    }
    if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master inst body]} {
        continue
    }
    if {[regexp $flop_pattern $master]} {
        set kind flop
        set in_pin SI
        set out_pin QN
        lappend flops $inst
    } elseif {[regexp $buffer_pattern $master]} {
        set kind buffer
        set in_pin A
        set out_pin Y
    } elseif {[regexp $inverter_pattern $master]} {
        set kind inverter
        set in_pin A
        set out_pin Y
    } else {
        continue
    }
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
        if {$kind eq "flop" && $pin eq "D" && [regexp {^spare_} $inst]} {
            dict set spare_data $inst $net
        }
        if {$pin eq $in_pin} {
            dict lappend loads $net [list $inst $kind]
        } elseif {$pin eq $out_pin} {
            dict set output_net $inst $net
        }
    }
}

if {$chain_count == 0} {
    puts stderr "scan_chains: no scan_in bus in $netlist_file"
    exit 1
}

# Nets joined by assign statements
proc net_group {net} {
    set group [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set next [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {![dict exists $::alias $next]} continue
        foreach other [dict get $::alias $next] {
            if {$other ni $group} {
                lappend group $other
                lappend queue $other
            }
        }
    }
    return $group
}

set scan_out_net {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach net [net_group "scan_out\[$chain\]"] {
        dict set scan_out_net $net $chain
    }
}

# Chain ends reached from a net through buffers and inverters, each as
# {kind name inverters}: a scan flop's SI or a scan_out port
proc chain_ends {net} {
    set ends {}
    set seen {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverters
        set queue [lrange $queue 1 end]
        foreach member [net_group $net] {
            if {$member in $seen} continue
            lappend seen $member
            if {[dict exists $::scan_out_net $member]} {
                set end [list port [dict get $::scan_out_net $member] $inverters]
                if {$end ni $ends} {
                    lappend ends $end
                }
            }
            if {![dict exists $::loads $member]} continue
            foreach load [dict get $::loads $member] {
                lassign $load inst kind
                if {$kind eq "flop"} {
                    lappend ends [list flop $inst $inverters]
                } elseif {[dict exists $::output_net $inst]} {
                    set step [expr {$kind eq "inverter"}]
                    lappend queue [list [dict get $::output_net $inst] [expr {$inverters + $step}]]
                }
            }
        }
    }
    return $ends
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set failed 0
set on_chain {}
set lines {}

puts [format "%5s %8s %11s  %s" chain length inversions result]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inversions 0
    set problem ""

    while {1} {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            set where [expr {$length ? "after flop $length ($inst)" : "at scan_in"}]
            if {[llength $ends] == 0} {
                set problem "broken $where"
            } else {
                set problem "branches $where to [llength $ends] ends"
            }
            break
        }
        lassign [lindex $ends 0] kind name inverters
        incr inversions $inverters
        if {$kind eq "port"} {
            if {$name != $chain} {
                set problem "ends on scan_out\[$name\]"
            }
            break
        }
        set inst $name
        if {[dict exists $on_chain $inst]} {
            set problem "reaches $inst twice"
            break
        }
        dict set on_chain $inst $chain
        incr length
        incr inversions
        if {![dict exists $output_net $inst]} {
            set problem "flop $inst has no QN net"
            break
        }
        set net [dict get $output_net $inst]
    }

    if {$problem eq ""} {
        puts [format "%5d %8d %11d  traced" $chain $length $inversions]
        lappend lines [format "%d %d %d" $chain $length $inversions]
    } else {
        puts [format "%5d %8s %11s  FAIL, %s" $chain - - $problem]
        incr failed
    }
}

# A spare flop stays off the chains until a fix uses it. One whose D is
# still on its group's tie net is counted apart, and any other flop off the
# chains fails.
set spares_off 0
foreach inst $flops {
    if {![dict exists $on_chain $inst] && [dict exists $spare_data $inst]
        && [regexp {^spare_\d+_tie_\d+$} [dict get $spare_data $inst]]} {
        incr spares_off
    }
}
set left_off [expr {[llength $flops] - [dict size $on_chain] - $spares_off}]
puts "scan_chains: [llength $flops] scan flops, [dict size $on_chain] on $chain_count chains,\
      $spares_off unused spare flops off the chains"
if {$left_off > 0} {
    puts "scan_chains: FAIL, $left_off scan flops on no chain"
    incr failed
}

# ----------------------------------------------------------------------------
# Chains file
# ----------------------------------------------------------------------------

file mkdir [file dirname $chains_file]
set channel [open $chains_file w]
puts $channel [join $lines "\n"]
close $channel

exit [expr {$failed ? 1 : 0}]
