# ----------------------------------------------------------------------------
# clock.tcl    Hazelton-NR clock wires and clock tree plan
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's
# 51 ohm/um, which would make the tree look far slower than it routes
set_wire_rc -clock -layer M5

# Up to placement the clock is ideal. The stage that builds the tree sources
# this file with flow_stage set to cts and runs the plan below.
if {$flow_stage eq "cts"} {
    set block [ord::get_db_block]

    # ------------------------------------------------------------------------
    # Macro clock pins
    # ------------------------------------------------------------------------

    # The tree builder would put the macros on a macro tree of their own,
    # clocked well before their flops, so their clock pins leave the clock
    # net while the tree is built. Each remembers the flops that shared its
    # net, the nearest of which it follows onto the register tree.
    set macro_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        set pin [$inst findITerm clk]
        set siblings {}
        foreach iterm [[$pin getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend siblings [$iterm getInst]
            }
        }
        lappend macro_clock_pins $pin $siblings
        $pin disconnect
    }

    # ------------------------------------------------------------------------
    # Tree
    # ------------------------------------------------------------------------

    # Trunk and inner levels on M6 and M7, the trunk from the southwest pin
    # at twice the width and spacing; leaves on the signal layers
    set_routing_layers -signal $signal_layers -clock M6-M7
    create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

    # Balanced tree to the clock gates and registers, aimed at 300 ps of
    # insertion and 60 ps of skew at SS. The bound on skew keeps the builder
    # from spending it on data paths.
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
        -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
        -max_skew 60 -apply_ndr none
    assign_ndr -ndr clock_trunk -net $clock_pin

    # Each macro joins the leaf net of the nearest flop that shared its net
    foreach {pin siblings} $macro_clock_pins {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest [lindex [lsort -integer -index 0 [lmap flop $siblings {
            lassign [$flop getLocation] flop_x flop_y
            list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop
        }]] 0 1]
        $pin connect [[$nearest findITerm CLK] getNet]
    }

    # Port budgets follow the tree, so the constraints are read again
    set clock_tree_built 1
    read_sdc $sdc_func
}
