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

    # Each macro's clock pin hangs on a clock gate of its own wrapper, which
    # the tree takes as an ordinary sink. The gate must lie within reach of
    # the pin, so that its output wire stays short.
    set reach  [expr {round($macro_clock_reach * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        set pin    [$inst findITerm clk]
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "clock: [$inst getName]/clk is not driven by a clock gate"
        }
        set box [$pin getBBox]
        lassign [[$driver getInst] getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - ([$box xMin] + [$box xMax]) / 2) + abs($gate_y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance > $reach} {
            error "clock: the gate of [$inst getName] stands [expr {$distance / double($dbu)}] um from its clock pin,\
                   beyond $macro_clock_reach um"
        }
        lappend macros $inst
    }

    # ------------------------------------------------------------------------
    # Trunk
    # ------------------------------------------------------------------------

    # The band under the macro row holds the datapath. The trunk runs from
    # the root buffer at the southwest pin to a tap at the centre of the
    # box that holds every clock gate and flop, so that the balanced tree
    # below it reaches the farthest sinks, the gates of the northeast
    # macros and the output registers, over equal distances.
    set sink_lx 1e12
    set sink_ly 1e12
    set sink_ux -1e12
    set sink_uy -1e12
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && ![string match *DFF* $master] && ![string match SDF* $master]} continue
        lassign [$inst getLocation] x y
        set sink_lx [expr {min($sink_lx, $x)}]
        set sink_ly [expr {min($sink_ly, $y)}]
        set sink_ux [expr {max($sink_ux, $x)}]
        set sink_uy [expr {max($sink_uy, $y)}]
    }
    if {$sink_ux < $sink_lx} {
        error "clock: no clock gate or flop to centre the trunk on"
    }
    set tap_x [expr {($sink_lx + $sink_ux) / 2.0 / $dbu}]
    set tap_y [expr {($sink_ly + $sink_uy) / 2.0 / $dbu}]
    puts [format "clock: sinks from %.1f, %.1f to %.1f, %.1f um, tap at %.1f, %.1f um" \
              [expr {$sink_lx / double($dbu)}] [expr {$sink_ly / double($dbu)}] \
              [expr {$sink_ux / double($dbu)}] [expr {$sink_uy / double($dbu)}] $tap_x $tap_y]

    set port_box [[$block findBTerm $clock_pin] getBBox]
    set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set root_y   [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]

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
    clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_leaf_slew -apply_ndr none
    estimate_parasitics -placement

    # Port budgets follow the tree, so the constraints are read again
    set clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
}
