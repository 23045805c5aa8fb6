# ----------------------------------------------------------------------------
# clock.tcl    Hazelton-NR clock wires and clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's
# 51 ohm/um, which would make the tree look far slower than it routes
set_wire_rc -clock -layer M5

# Clock nets route on M4 to M7, whose resistance is about half that of M2
# and M3, as the estimate above assumes
if {$flow_stage eq "route"} {
    set_routing_layers -signal $signal_layers -clock $clock_route_layers
}

# Up to placement the clock is ideal. The stage that builds the tree sources
# this file with flow_stage set to cts.
if {$flow_stage eq "cts"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # ------------------------------------------------------------------------
    # Macro clock pins
    # ------------------------------------------------------------------------

    # The macro clock pins leave the clock net while the tree is built and
    # get leaf buffers of their own afterwards, so that neither the tree
    # builder nor a register leaf has to carry their 25 fF. Each macro keeps
    # the registers that shared its net, since only a leaf of theirs carries
    # the same clock.
    set macros {}
    set macro_siblings {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        set pin [$inst findITerm clk]
        set siblings {}
        foreach iterm [[$pin getNet] getITerms] {
            set other [$iterm getInst]
            if {[regexp {^(SDF|DFF)} [[$other getMaster] getName]]} {
                lappend siblings $other
            }
        }
        lappend macros $inst
        dict set macro_siblings $inst $siblings
        $pin disconnect
    }

    # ------------------------------------------------------------------------
    # Trunk
    # ------------------------------------------------------------------------

    # The band between the two macro rows holds the datapath. The trunk runs
    # from the root buffer at the southwest pin to a tap at its centre.
    set core      [$block getCoreArea]
    set band_low  [$core yMin]
    set band_high [$core yMax]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMin] == [$core yMin]} {
            set band_low [expr {max($band_low, [$box yMax])}]
        } else {
            set band_high [expr {min($band_high, [$box yMin])}]
        }
    }
    set tap_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set tap_y [expr {($band_low + $band_high) / 2.0 / $dbu}]

    set port_box [[$block findBTerm $clock_pin] getBBox]
    set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set root_y   [expr {double([$core yMin]) / $dbu + 1.0}]

    set root [insert_buffer -buffer_cell $clock_trunk_buffer -net $clock_pin \
                  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_tree]
    set tap  [insert_buffer -buffer_cell $clock_trunk_buffer -net [[[$root findITerm Y] getNet] getName] \
                  -location [list $tap_x $tap_y] -buffer_name clock_tap -net_name clock_trunk]
    set trunk_net [[$root findITerm Y] getNet]
    set_dont_touch [list [$root getName] [$tap getName]]

    # Inner levels route on M6 and M7, leaves on the signal layers. The
    # trunk takes twice the width and spacing, from the pin to the tap.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    create_ndr -name clock_trunk -width [list $clock_ndr_layers *2] -spacing [list $clock_ndr_layers *2]
    assign_ndr -ndr clock_trunk -net $clock_pin
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    detailed_placement

    # ------------------------------------------------------------------------
    # Tree
    # ------------------------------------------------------------------------

    # Balanced tree from the tap to the clock gates and free registers. The
    # bound on skew keeps the builder from spending skew on data paths.
    clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none
    estimate_parasitics -placement

    # ------------------------------------------------------------------------
    # Macro leaves
    # ------------------------------------------------------------------------

    # Register leaves of the tree, with the arrival at their outputs
    set corner [lindex $stage_corners 0]
    set arrivals [lmap pin [all_registers -rise_clock $clock_pin -edge_triggered -clock_pins] {
        clock_arrival $pin $corner
    }]
    set arrivals [lsearch -all -inline -not -exact $arrivals {}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Leaf buffers that drive the registers of each macro's own clock net
    set macro_leaves {}
    set leaf_arrival {}
    foreach inst $macros {
        set leaves {}
        foreach flop [dict get $macro_siblings $inst] {
            foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $clock_buffers} {
                    dict set leaves $driver 1
                }
            }
        }
        foreach leaf [dict keys $leaves] {
            if {![dict exists $leaf_arrival $leaf]} {
                dict set leaf_arrival $leaf [clock_arrival [get_pins [$leaf getName]/Y] $corner]
            }
        }
        dict set macro_leaves $inst [dict keys $leaves]
    }

    # Each macro is fed from the branch of the nearest leaves whose
    # registers come closest to the mean arrival, through a buffer at its
    # pin. Macros of the north row have their clock pins on the core edge,
    # far from any leaf.
    #
    # The macro's own buffer and its wire to the pin add about a buffer
    # stage, so the macro is fed from the branch one level above its leaf
    # where that level is a clock buffer. A branch feeds one macro buffer
    # where another is in reach: six macros on one small branch buffer
    # once came 55 ps late.
    set reach [expr {round($macro_clock_reach * $dbu)}]
    set used_branches {}
    foreach inst $macros {
        set pin [$inst findITerm clk]
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        set best {}
        set nearest {}
        foreach leaf [dict get $macro_leaves $inst] {
            set arrival [dict get $leaf_arrival $leaf]
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
            if {![llength $nearest] || $distance < $nearest} {
                set nearest $distance
            }
            if {$distance > $reach} continue

            set branch [[$leaf findITerm A] getNet]
            foreach iterm [$branch getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $clock_buffers} {
                    set branch [[$driver findITerm A] getNet]
                }
            }
            set shared [expr {[$branch getName] in $used_branches}]
            set late [expr {abs($arrival - $mean)}]
            if {![llength $best] || $shared < [lindex $best 0]
                || ($shared == [lindex $best 0] && $late < [lindex $best 1])} {
                set best [list $shared $late $branch]
            }
        }
        if {![llength $best]} {
            error "clock: no register leaf within $macro_clock_reach um of [$inst getName]/clk\
                   ([llength [dict get $macro_leaves $inst]] leaves, nearest at [expr {$nearest / double($dbu)}] um)"
        }
        set branch [lindex $best 2]
        lappend used_branches [$branch getName]

        set macro_box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set buffer_x [expr {double([$macro_box xMin]) / $dbu - $macro_halo - 1.0}]
        } else {
            set buffer_x [expr {double([$macro_box xMax]) / $dbu + $macro_halo}]
        }
        set buffer_y [expr {min($pin_y, [$core yMax] - 2 * $dbu) / double($dbu)}]
        $pin connect $branch
        set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [$inst getName]/clk] \
                        -location [list $buffer_x $buffer_y] -buffer_name clock_macro -net_name clock_macro]
        set_dont_touch [list [$buffer getName]]
    }
    detailed_placement

    # Port budgets follow the tree, so the constraints are read again
    set clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
}
