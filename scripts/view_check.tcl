# ----------------------------------------------------------------------------
# view_check.tcl    Liberty model against the block's own port timing
# ----------------------------------------------------------------------------
#
# Run by make view-check, which sets VIEW_CORNER, VIEW_LIB, VIEW_NETLIST,
# VIEW_SPEF and the FLOW_* variables, once per corner.

# The arcs are read at the first point of each table (ideal transitions,
# no load beyond the port's own wire), where the model holds the timer's
# own figures to 0.01 ps. Its late clock-to-output arcs still read up to
# 1 ps above the block. The tolerance of 2 ps is twice that and a quarter
# of the 8 ps hold uncertainty. The model of another corner misses by more
# on at least 94% of the figures.
set tolerance 2.0
set load      0.0

# Ports by interface, buses by their names
set groups {
    "input stream"   {in_valid in_data in_sof in_eol in_pkt}
    "output ready"   {out_ready}
    "reset"          {rst_n}
    "scan inputs"    {scan_en scan_in}
    "input ready"    {in_ready}
    "output stream"  {out_valid out_data out_sof out_eol out_pkt}
    "scan outputs"   {scan_out}
}

set result view_check

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

# Every line of the file must take one of the forms below, so a construct
# that the reader does not know stops the check instead of being skipped.
proc read_model {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel

    set templates {}
    set pins      {}
    set stack     {}
    set line_number 0
    set pending ""
    foreach raw [split $text \n] {
        incr line_number
        if {[regexp {\\\s*$} $raw]} {
            append pending [regsub {\\\s*$} $raw {}]
            continue
        }
        set line [string trim "$pending$raw"]
        set pending ""

        if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
            continue
        }

        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack [list $group $name]
            switch -- $group {
                lu_table_template {
                    dict set templates $name {}
                }
                pin {
                    set pin $name
                    dict set pins $pin direction {}
                    dict set pins $pin capacitance {}
                    dict set pins $pin arcs {}
                }
                timing {
                    set arc {related {} type {} early 0 tables {}}
                }
                cell_rise - cell_fall - rise_constraint - fall_constraint -
                rise_transition - fall_transition {
                    set table [list template $name index_1 {} index_2 {} values {}]
                }
            }
            continue
        }

        if {$line eq "\}"} {
            if {![llength $stack]} {
                error "line $line_number: unbalanced brace"
            }
            lassign [lindex $stack end] group name
            set stack [lrange $stack 0 end-1]
            switch -- $group {
                timing {
                    dict with pins $pin {
                        lappend arcs $arc
                    }
                }
                cell_rise - cell_fall - rise_constraint - fall_constraint -
                rise_transition - fall_transition {
                    dict set arc tables $group $table
                }
            }
            continue
        }

        set parent [lindex $stack end 0]

        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> attribute value]} {
            switch -- $parent/$attribute {
                lu_table_template/variable_1 - lu_table_template/variable_2 {
                    dict set templates [lindex $stack end 1] $attribute $value
                }
                pin/direction {
                    dict set pins $pin direction $value
                }
                pin/capacitance {
                    dict set pins $pin capacitance $value
                }
                timing/related_pin {
                    dict set arc related $value
                }
                timing/timing_type {
                    dict set arc type $value
                }
                timing/sdf_cond {
                    dict set arc early 1
                }
            }
            continue
        }

        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute arguments]} {
            if {$attribute in {index_1 index_2 values}} {
                set rows {}
                foreach row [regexp -all -inline {"[^"]*"} $arguments] {
                    set numbers {}
                    foreach number [split [string trim $row \"] ,] {
                        if {![string is double -strict [string trim $number]]} {
                            error "line $line_number: '$number' is not a number"
                        }
                        lappend numbers [string trim $number]
                    }
                    lappend rows $numbers
                }
                if {![llength $rows]} {
                    error "line $line_number: no numbers in $attribute"
                }
                if {$parent eq "lu_table_template"} {
                    dict set templates [lindex $stack end 1] $attribute [lindex $rows 0]
                } elseif {$attribute eq "values"} {
                    dict set table values $rows
                } elseif {[info exists table] && [lindex $stack end 0] in {cell_rise cell_fall rise_constraint
                          fall_constraint rise_transition fall_transition}} {
                    dict set table $attribute [lindex $rows 0]
                }
            }
            continue
        }

        error "line $line_number: cannot read '$line'"
    }
    if {[llength $stack] || $pending ne ""} {
        error "the file ends inside a group"
    }
    return [list $templates $pins]
}

# Linear interpolation in one table axis
proc interpolate {axis values point} {
    set count [llength $axis]
    if {$count == 1} {
        return [lindex $values 0]
    }
    set index 0
    while {$index < $count - 2 && $point > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# A table read at the given transition and load, by the variables of its
# template
proc table_value {templates table conditions} {
    set name [dict get $table template]
    set rows [dict get $table values]
    if {$name eq "scalar"} {
        return [lindex $rows 0 0]
    }
    if {![dict exists $templates $name]} {
        error "table template '$name' is not defined"
    }
    set template [dict get $templates $name]
    set points {}
    foreach axis {1 2} {
        if {![dict exists $template variable_$axis]} {
            continue
        }
        set variable [dict get $template variable_$axis]
        if {![dict exists $conditions $variable]} {
            error "no condition for table variable '$variable'"
        }
        set index [dict get $table index_$axis]
        if {![llength $index]} {
            set index [dict get $template index_$axis]
        }
        lappend points $index [dict get $conditions $variable]
    }
    switch [llength $points] {
        2 {
            lassign $points axis point
            return [interpolate $axis [lindex $rows 0] $point]
        }
        4 {
            lassign $points axis_1 point_1 axis_2 point_2
            set column {}
            foreach row $rows {
                lappend column [interpolate $axis_2 $row $point_2]
            }
            return [interpolate $axis_1 $column $point_1]
        }
    }
    error "table of template '$name' has no variables"
}

# The one arc of a pin with this type and timing (late or early)
proc find_arc {pins pin type early} {
    set found {}
    foreach arc [dict get $pins $pin arcs] {
        if {[dict get $arc type] eq $type && [dict get $arc early] == $early} {
            lappend found $arc
        }
    }
    if {[llength $found] != 1} {
        error "pin $pin has [llength $found] $type arcs ([expr {$early ? {early} : {late}}]), not one"
    }
    return [lindex $found 0]
}

proc arc_value {templates arc table conditions} {
    if {![dict exists $arc tables $table]} {
        error "arc [dict get $arc type] has no $table table"
    }
    return [table_value $templates [dict get $arc tables $table] $conditions]
}

# A figure of the timer, which must be a finite number
proc timer_value {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no $property at [get_full_name $object]"
    }
    return $value
}

if {[catch {

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    source $::env(FLOW_BLOCK)/setup.tcl
    set corner    $::env(VIEW_CORNER)
    set lib_file  $::env(VIEW_LIB)
    set netlist   $::env(VIEW_NETLIST)
    set spef_file $::env(VIEW_SPEF)
    set result    view_check_$corner

    if {![dict exists $corner_libs $corner]} {
        error "no libraries for corner '$corner' (corners [dict keys $corner_libs])"
    }
    set libs [concat [dict get $corner_libs $corner] $macro_libs]
    foreach file [concat [list $lib_file $netlist $spef_file $tech_lef] $cell_lefs $macro_lefs $libs] {
        if {![file isfile $file]} {
            error "missing input '$file'"
        }
    }

    lassign [read_model $lib_file] templates model_pins
    if {![dict size $model_pins]} {
        error "no pin in $lib_file"
    }

    # ------------------------------------------------------------------------
    # Block
    # ------------------------------------------------------------------------

    set_thread_count $::env(FLOW_THREADS)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design_name

    # The constraints as the models were written, with ideal drivers
    set ideal_drivers 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    read_spef $spef_file

    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        error "time unit [sta::unit_scale time] s, not ps"
    }

    # Every port times from the clock edge at the clk pin, with ideal
    # transitions and no uncertainty, which is how the model states it
    set clock  [get_clocks clk]
    set period [get_property $clock period]
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne $clock_pin} {
            lappend data_inputs $port
        }
    }
    unset_input_delay  -clock $clock $data_inputs
    unset_output_delay -clock $clock [all_outputs]
    set_input_delay  0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]
    set_input_transition 0 [all_inputs]
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold  0 $clock
    set_load $load [all_outputs]

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq $clock_pin} {
            continue
        }
        if {![dict exists $model_pins $name]} {
            error "port $name is not in the model"
        }
        set direction [get_property $port direction]
        if {[dict get $model_pins $name direction] ne $direction} {
            error "port $name is $direction, the model says [dict get $model_pins $name direction]"
        }
        set group {}
        set base [regsub {\[\d+\]$} $name {}]
        foreach {label members} $groups {
            if {$base in $members} {
                set group $label
            }
        }
        if {$group eq {}} {
            error "port $name belongs to no group"
        }
        lappend ports $port $name $group $direction
    }
    if {[dict size $model_pins] != [llength $ports] / 4 + 1} {
        error "the model has [dict size $model_pins] pins, the block [expr {[llength $ports] / 4 + 1}] ports"
    }

    set ideal [list related_pin_transition 0 constrained_pin_transition 0 input_net_transition 0]
    set rows    {}
    set checked 0

    # Setup and hold, with the derates of the constraints
    foreach {port name group direction} $ports {
        if {$direction ne "input"} {
            continue
        }
        set slack [get_property $port slack_max_rise]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            if {[llength [dict get $model_pins $name arcs]]} {
                error "input $name has model arcs but no timed path in the block"
            }
            lappend rows $group $name untimed {} {} {}
            continue
        }
        set setup [find_arc $model_pins $name setup_rising 0]
        set hold  [find_arc $model_pins $name hold_rising 0]
        foreach edge {rise fall} {
            set model_setup [arc_value $templates $setup ${edge}_constraint $ideal]
            set model_hold  [arc_value $templates $hold ${edge}_constraint $ideal]
            set own_setup [expr {$period - [timer_value $port slack_max_$edge]}]
            set own_hold  [expr {-[timer_value $port slack_min_$edge]}]
            lappend rows $group $name setup_$edge $model_setup $own_setup [expr {$model_setup - $own_setup}]
            lappend rows $group $name hold_$edge  $model_hold  $own_hold  [expr {$model_hold - $own_hold}]
            incr checked 2
        }
    }

    # The model keeps its delays free of derate, because the derate of the
    # level above scales them again. Its setup and hold hold the derates, as
    # no derate applies to a constraint.
    unset_timing_derate

    # Clock to output, late and early
    foreach {port name group direction} $ports {
        if {$direction ne "output"} {
            continue
        }
        set late  [find_arc $model_pins $name rising_edge 0]
        set early [find_arc $model_pins $name rising_edge 1]

        # The model's load axis counts the port's own wire, its pin capacitance
        set pin_load [dict get $model_pins $name capacitance]
        if {![string is double -strict $pin_load]} {
            error "output $name has no capacitance in the model"
        }
        set conditions [concat $ideal [list total_output_net_capacitance [expr {$load + $pin_load}]]]
        foreach edge {rise fall} {
            set model_max [arc_value $templates $late cell_$edge $conditions]
            set model_min [arc_value $templates $early cell_$edge $conditions]
            set own_max [timer_value $port arrival_max_$edge]
            set own_min [timer_value $port arrival_min_$edge]
            lappend rows $group $name output_max_$edge $model_max $own_max [expr {$model_max - $own_max}]
            lappend rows $group $name output_min_$edge $model_min $own_min [expr {$model_min - $own_min}]
            incr checked 2
        }
    }

    # ------------------------------------------------------------------------
    # Clock insertion
    # ------------------------------------------------------------------------

    # Latest and earliest arrival over every register and macro clock pin,
    # each edge from its own time at the port
    set sinks [all_registers -rise_clock $clock_pin -edge_triggered -clock_pins]
    if {![llength $sinks]} {
        error "no register clock pin is reached from $clock_pin"
    }
    set tree_max [find_arc $model_pins $clock_pin max_clock_tree_path 0]
    set tree_min [find_arc $model_pins $clock_pin min_clock_tree_path 0]
    foreach edge {rise fall} edge_time [list 0.0 [expr {$period / 2.0}]] {
        set latest   {}
        set earliest {}
        foreach pin $sinks {
            set late  [expr {[timer_value $pin arrival_max_$edge] - $edge_time}]
            set early [expr {[timer_value $pin arrival_min_$edge] - $edge_time}]
            if {$latest eq {} || $late > $latest} {
                set latest $late
            }
            if {$earliest eq {} || $early < $earliest} {
                set earliest $early
            }
        }
        set model_max [arc_value $templates $tree_max cell_$edge $ideal]
        set model_min [arc_value $templates $tree_min cell_$edge $ideal]
        lappend rows clock $clock_pin insertion_max_$edge $model_max $latest [expr {$model_max - $latest}]
        lappend rows clock $clock_pin insertion_min_$edge $model_min $earliest [expr {$model_min - $earliest}]
        incr checked 2
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    puts ""
    puts "Model [file tail $lib_file] against the block at $corner ([file tail $netlist], [file tail $spef_file]),"
    puts "ideal transitions, $load fF beyond each output's own wire, tolerance $tolerance ps."
    puts "Each row gives the lowest and highest model figure of the group and the"
    puts "largest difference from the block (ps)."
    puts ""
    puts [format "  %-14s %-18s %8s %8s %8s %6s" group figure lowest highest diff pins]

    set worst_difference 0.0
    set worst_item {}
    set failures 0
    foreach label [concat [dict keys $groups] clock] {
        set figures {}
        foreach {group name figure model own difference} $rows {
            if {$group ne $label || $figure eq "untimed"} {
                continue
            }
            if {abs($difference) > $tolerance} {
                incr failures
            }
            if {abs($difference) > abs($worst_difference) || $worst_item eq {}} {
                set worst_difference $difference
                set worst_item "$name $figure"
            }
            if {![dict exists $figures $figure]} {
                dict set figures $figure [list $model $model $difference 0]
            }
            lassign [dict get $figures $figure] lowest highest largest count
            set lowest  [expr {min($lowest, $model)}]
            set highest [expr {max($highest, $model)}]
            if {abs($difference) > abs($largest)} {
                set largest $difference
            }
            dict set figures $figure [list $lowest $highest $largest [incr count]]
        }
        dict for {figure values} $figures {
            lassign $values lowest highest largest count
            puts [format "  %-14s %-18s %8.2f %8.2f %+8.2f %6d" $label $figure $lowest $highest $largest $count]
        }
        foreach {group name figure model own difference} $rows {
            if {$group eq $label && $figure eq "untimed"} {
                puts [format "  %-14s %-18s %s" $label untimed $name]
            }
        }
    }
    puts ""

    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts [format "%s: %s %d of %d figures within %.1f ps, worst %+.2f ps at %s; model %s" \
              $result $verdict [expr {$checked - $failures}] $checked $tolerance \
              $worst_difference $worst_item $lib_file]

} error]} {
    puts "$result: FAIL $error"
    exit 1
}

exit [expr {$verdict ne "PASS"}]
