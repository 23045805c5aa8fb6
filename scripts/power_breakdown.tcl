# ----------------------------------------------------------------------------
# power_breakdown.tcl    Standard-cell power of each instance at TT
# ----------------------------------------------------------------------------
#
# Run by make power-breakdown, which sets the variables of power.tcl and
# BREAKDOWN_DIR and BREAKDOWN_LOADS. POWER_DIR is only read.

set step       "power breakdown"
set output_dir $::env(BREAKDOWN_DIR)
file mkdir $output_dir
file delete $output_dir/totals.csv
source [file join [file dirname [info script]] power_design.tcl]

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# ----------------------------------------------------------------------------
# Cells and masters
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no timing model and draw no power, so they
# are counted and left out.
set instances {}
set masters {}
set master_class {}
set physical 0
foreach instance [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $instance]
    if {$lib_cell eq ""} {
        incr physical
        continue
    }
    set master [get_name $lib_cell]
    set macro [expr {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]}]
    lappend instances $instance [get_full_name $instance] $master $macro
    if {![dict exists $masters $master]} {
        dict set masters $master $lib_cell
    }
}
puts "$step: [expr {[llength $instances] / 4}] cells with a model, $physical without"

# Class and pins of every master, for the netlist reader
set lines [list "master,class,inputs,outputs,clocks"]
dict for {master lib_cell} $masters {
    if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
        set class macro
    } elseif {[get_property $lib_cell is_clock_gate]} {
        set class gate
    } elseif {[get_property $lib_cell is_sequential]} {
        set class register
    } elseif {[get_property $lib_cell is_buffer]} {
        set class buffer
    } elseif {[get_property $lib_cell is_inverter]} {
        set class inverter
    } else {
        set class logic
    }
    set pins(input) {}
    set pins(output) {}
    set pins(clock) {}
    foreach port [get_lib_pins -of_objects $lib_cell] {
        regsub {\[\d+\]$} [get_name $port] {} name
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        if {$name ni $pins($direction)} {
            lappend pins($direction) $name
        }
        if {$direction eq "input" && ([get_property $port is_clock] || [get_property $port is_register_clock])
            && $name ni $pins(clock)} {
            lappend pins(clock) $name
        }
    }
    lappend lines [join [list $master $class $pins(input) $pins(output) $pins(clock)] ,]
    dict set master_class $master $class
}
write_lines $output_dir/masters.csv $lines

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

set loads $::env(BREAKDOWN_LOADS)
set corner [sta::cmd_corner]

# Pin of an integrated clock gate that takes the enable
set enable_pin ENA
set gates {}
foreach {instance name master macro} $instances {
    if {[dict get $master_class $master] eq "gate"} {
        lappend gates $instance $name
    }
}

set totals [list "load,internal_mw,switching_mw,leakage_mw,total_mw,macro_mw"]
foreach run $loads {
    set activity [annotate $run]
    set groups [group_power $run]
    set high [dict get $activity high]

    # Instances
    set lines [list "instance,master,internal_mw,switching_mw,leakage_mw,total_mw"]
    set cells {0.0 0.0 0.0 0.0}
    set macros 0.0
    foreach {instance name master macro} $instances {
        set power [lmap value [sta::instance_power $instance $corner] {expr {$value * 1e3}}]
        if {$macro} {
            set macros [expr {$macros + [lindex $power 3]}]
            continue
        }
        set cells [lmap value $cells part $power {expr {$value + $part}}]
        lappend lines [join [concat [list $name $master] [lmap value $power {format %.7g $value}]] ,]
    }

    # The sum against the report
    set reported [dict get $groups cells]
    foreach part {internal switching leakage total} sum $cells value $reported {
        if {abs($sum - $value) > 1e-3 * [lindex $reported 3]} {
            fail "$run: the instances' $part power of [format %.4f $sum] mW misses the\
                report's [format %.4f $value] mW by more than 0.1 % of its total"
        }
    }
    set reported_macros [dict get $groups macros]
    if {abs($macros - $reported_macros) > 1e-3 * $reported_macros} {
        fail "$run: the macros' [format %.4f $macros] mW miss the report's [format %.4f $reported_macros] mW"
    }
    write_lines $output_dir/${run}_instances.csv $lines
    lappend totals [join [concat [list $run] [lmap value $reported {format %.6f $value}] \
                              [list [format %.6f $reported_macros]]] ,]

    # Share of the window in which each gate's enable is high
    set lines [list "gate,enable_net,high"]
    foreach {instance gate} $gates {
        set net {}
        foreach pin [get_pins -of_objects $instance] {
            if {[get_name $pin] eq $enable_pin} {
                set net [get_nets -quiet -of_objects $pin]
            }
        }
        if {$net eq ""} {
            fail "$run: clock gate $gate has no $enable_pin net"
        }
        set net_name [get_full_name $net]
        if {![dict exists $high $net_name]} {
            fail "$run: no activity for $net_name, the enable of $gate"
        }
        lappend lines [join [list $gate $net_name [format %.6f [dict get $high $net_name]]] ,]
    }
    write_lines $output_dir/${run}_gates.csv $lines

    puts [format "%s: %-9s %9.4f mW by instance, %9.4f mW reported" \
              $step $run [lindex $cells 3] [lindex $reported 3]]
}
write_lines $output_dir/totals.csv $totals
puts "$step: instance tables in $output_dir"
