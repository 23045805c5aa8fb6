# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
#
# Usage: CHECK_DEF=build/hazelton_nr/place.def openroad -exit check_floorplan.tcl
# with FLOW_BLOCK, FLOW_BUILD and FLOW_PLATFORM set as by the Makefile.

set passed 0
set failed 0

proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "pass  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

proc um {dbu_value} {
    expr {double($dbu_value) / $::dbu}
}

# Center of a box in microns
proc box_center {box} {
    list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

# Nets reached from a net through buffers and inverters, the net included
proc through_buffers {net} {
    set reached [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                set next [$out getNet]
                if {[$out isOutputSignal] && $next ne "NULL" && $next ni $reached} {
                    lappend reached $next
                    lappend queue $next
                }
            }
        }
    }
    return $reached
}

if {[catch {

    # ------------------------------------------------------------------------
    # Design and settings
    # ------------------------------------------------------------------------

    source $::env(FLOW_BLOCK)/setup.tcl
    set def_file $::env(CHECK_DEF)

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file

    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tech  [$db getTech]

    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set die_lx  [um [$die xMin]]
    set die_ly  [um [$die yMin]]
    set die_ux  [um [$die xMax]]
    set die_uy  [um [$die yMax]]
    set core_lx [um [$core xMin]]
    set core_ly [um [$core yMin]]
    set core_ux [um [$core xMax]]
    set core_uy [um [$core yMax]]
    set core_w  [expr {$core_ux - $core_lx}]
    set core_h  [expr {$core_uy - $core_ly}]
    set middle_x [expr {($core_lx + $core_ux) / 2}]
    set middle_y [expr {($core_ly + $core_uy) / 2}]

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    # The starting utilization counts the cells and macros of the synthesized
    # netlist, from which the outline was sized, over the core, with each
    # flop at the area of its scan twin
    set netlist $build_dir/synth/$design_name.v
    set handle [open $netlist]
    set netlist_area 0.0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s+\($} $line -> cell]} {
            regsub {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $cell {SDFHx\1\2} cell
            set master [$db findMaster $cell]
            if {$master ne "NULL"} {
                set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
    }
    close $handle

    set macro_area 0.0
    set placed_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set placed_area [expr {$placed_area + $area}]
        }
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }

    # The die is fixed at RTL freeze, and the netlist must still fit it
    set die_w [expr {$die_ux - $die_lx}]
    set die_h [expr {$die_uy - $die_ly}]
    check "fixed outline" \
        [expr {abs($die_w - $die_width) < 0.001 && abs($die_h - $die_height) < 0.001}] \
        [format "die %.3f x %.3f um (fixed %.3f x %.3f)" $die_w $die_h $die_width $die_height]

    # The spare cells, placed with the floorplan, are reported beside it
    set starting [expr {$netlist_area / $core_w / $core_h}]
    set with_spares [expr {($netlist_area + $spare_area) / $core_w / $core_h}]
    lassign $utilization_range lowest highest
    check "starting utilization" [expr {$starting >= $lowest && $starting <= $highest}] \
        [format "%.3f of the core, %.3f with %.1f um2 of spare cells (%.2f at freeze, range %.2f to %.2f)" \
             $starting $with_spares $spare_area $core_utilization $lowest $highest]

    set placed [expr {($placed_area + $macro_area) / $core_w / $core_h}]
    check "placed utilization" [expr {$placed < 0.80}] \
        [format "%.3f of the core with taps and repair cells (at most 0.80)" $placed]

    set aspect [expr {$core_w / $core_h}]
    check "aspect ratio" [expr {abs($aspect - $core_aspect) <= 0.02}] \
        [format "%.3f wide to tall (target %.3f)" $aspect $core_aspect]

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            lappend macros $inst
        }
    }
    check "macro count" [expr {[llength $macros] == 10}] "[llength $macros] of $macro_master"

    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        set lx [um [$box xMin]]
        set ly [um [$box yMin]]
        set ux [um [$box xMax]]
        set uy [um [$box yMax]]

        if {[string match $search_macros $name]} {
            set half west
        } elseif {[string match $detail_macros $name]} {
            set half east
        } else {
            check "macro $name" 0 "matches neither macro group"
            continue
        }

        # The first macro of a pair faces east, the second west
        set pins_to none
        foreach pair $macro_pairs {
            set position [lsearch -exact $pair $name]
            if {$position >= 0} {
                set pins_to [expr {$position == 0 ? "east" : "west"}]
            }
        }
        check "macro $name pair" [expr {$pins_to ne "none"}] "in a pair of the settings"

        check "macro $name placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            "status [$inst getPlacementStatus]"

        set inside [expr {$half eq "west" ? $ux <= $middle_x + 1e-3 : $lx >= $middle_x - 1e-3}]
        check "macro $name half" $inside "[format %.2f $lx] to [format %.2f $ux] um, in the $half half"

        check "macro $name upright" [expr {($uy - $ly) > ($ux - $lx)}] \
            "[format %.2f [expr {$ux - $lx}]] x [format %.2f [expr {$uy - $ly}]] um, [$inst getOrient]"

        # The row stands on the north edge, below it by less than one M4
        # pitch, on the track that its pins need
        set track [um [[$tech findLayer M4] getPitch]]
        set flush [expr {$uy <= $core_uy + 1e-3 && $core_uy - $uy < $track}]
        check "macro $name flush" $flush "north edge at [format %.2f $uy] um, core edge [format %.2f $core_uy] um"

        # The side on which the signal pins lie, from their shapes
        set west_pins 0
        set east_pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            lassign [box_center [$iterm getBBox]] x y
            if {$x < ($lx + $ux) / 2} { incr west_pins } else { incr east_pins }
        }
        set side [expr {$west_pins > $east_pins ? "west" : "east"}]
        check "macro $name pin edge" [expr {$side eq $pins_to && min($west_pins, $east_pins) == 0}] \
            "$west_pins pins west, $east_pins east, facing $pins_to"

        # Clear space in front of the pin edge, to the next macro or the core
        set front [expr {$side eq "east" ? $core_ux - $ux : $lx - $core_lx}]
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[um [$obox yMax]] <= $ly || [um [$obox yMin]] >= $uy} continue
            if {$side eq "east" && [um [$obox xMin]] >= $ux} {
                set front [expr {min($front, [um [$obox xMin]] - $ux)}]
            } elseif {$side eq "west" && [um [$obox xMax]] <= $lx} {
                set front [expr {min($front, $lx - [um [$obox xMax]])}]
            }
        }
        check "macro $name pin channel" [expr {$front >= $macro_channel - 1e-3}] \
            "[format %.2f $front] um free in front of the pins (at least $macro_channel)"
    }

    # Two macros are at least a channel apart, unless they stand back to
    # back with their pin edges turned away from each other
    set closest 1e9
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            set dx [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]], 0)}]
            set dy [expr {max([um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]], 0)}]
            set apart [expr {max($dx, $dy)}]
            if {$dy == 0 && $apart < $macro_channel} {
                set west [expr {[um [$a xMin]] < [um [$b xMin]] ? $first : $second}]
                set east [expr {$west eq $first ? $second : $first}]
                set back_to_back [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"
                                        && abs($apart - 2 * $macro_halo) < 0.1}]
                check "macro [$west getName] back" $back_to_back \
                    "[format %.2f $apart] um from [$east getName], back to back at two halos"
                if {$back_to_back} continue
            }
            set closest [expr {min($closest, $apart)}]
        }
    }
    check "macro channels" [expr {$closest >= $macro_channel - 1e-3}] \
        "closest facing pair [format %.2f $closest] um apart (at least $macro_channel)"

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    set signal_top [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
    check "signal layers" [expr {$signal_top <= [[$tech findLayer M7] getRoutingLevel]}] \
        "signals route on $signal_layers"

    set on_edge {}
    set high_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            dict set on_edge [$bterm getName] none
            continue
        }
        foreach box [[lindex $pins 0] getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
                lappend high_pins [$bterm getName]
            }
        }
        lassign [box_center [[lindex $pins 0] getBBox]] x y
        set edges [list [expr {$x - $die_lx}] west [expr {$die_ux - $x}] east \
                       [expr {$y - $die_ly}] south [expr {$die_uy - $y}] north]
        set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
        dict set on_edge [$bterm getName] [list $nearest $x $y]
    }
    check "pin layers" [expr {![llength $high_pins]}] \
        "[llength $high_pins] pins above [lindex [split $signal_layers -] 1]"

    foreach {group patterns edge} [list \
            "input stream"  $stream_in_pins  west \
            "output stream" $stream_out_pins east \
            "scan and reset" $south_pins     south \
            "clock"         $clock_pin       south] {
        set wrong {}
        set along {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                set name [get_name $port]
                lassign [dict get $on_edge $name] side x y
                if {$side ne $edge} {
                    lappend wrong "$name $side"
                }
                lappend along [expr {$edge in {west east} ? $y : $x}]
            }
        }
        check "pins $group" [expr {[llength $along] && ![llength $wrong]}] \
            "[llength $along] on the $edge edge[expr {[llength $wrong] ? ", not: [join $wrong {, }]" : ""}]"

        if {$group in {"input stream" "output stream"}} {
            set mean [expr {[tcl::mathop::+ {*}$along] / [llength $along]}]
            check "pins $group centred" [expr {abs($mean - $middle_y) <= 2.0}] \
                [format "mean at %.2f um, edge centre %.2f um" $mean $middle_y]
        }
        if {$group eq "clock"} {
            set from_corner [expr {[lindex $along 0] - $die_lx}]
            check "pins clock corner" [expr {$from_corner <= 0.1 * ($die_ux - $die_lx)}] \
                [format "%.2f um from the southwest corner" $from_corner]
        }
    }

    # ------------------------------------------------------------------------
    # Power grid
    # ------------------------------------------------------------------------

    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set layers {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict incr layers [[$box getTechLayer] getName]
                }
            }
        }
        set mesh [expr {[dict exists $layers M8] && [dict exists $layers M9]}]
        check "grid $net_name" $mesh "straps on [lsort [dict keys $layers]]"

        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        check "grid $net_name pins" [expr {$pin_layers eq "M9"}] "supply pins on [join $pin_layers {, }]"
    }

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    set scan_flops {}
    set plain_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend scan_flops $inst
        } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
            lappend plain_flops $inst
        }
    }
    check "scan flops" [expr {[llength $scan_flops] && ![llength $plain_flops]}] \
        "[llength $scan_flops] scan flops, [llength $plain_flops] flops left without scan"

    # The first stages of the reset synchronizer, which no chain may end on
    set first_stages {}
    foreach net [through_buffers [[$block findBTerm $reset_port] getNet]] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend first_stages [$iterm getInst]
            }
        }
    }

    # Unused spare flops have SE on their group's tie net, and are counted apart
    set enable_nets [through_buffers [[$block findBTerm $scan_enable] getNet]]
    set stray_enables 0
    set spare_enables 0
    foreach inst $scan_flops {
        set net [[$inst findITerm SE] getNet]
        if {$net ni $enable_nets} {
            if {[regexp {^spare_} [$inst getName]] && $net ne "NULL" && [regexp {^spare_\d+_tie_\d+$} [$net getName]]} {
                incr spare_enables
            } else {
                incr stray_enables
            }
        }
    }
    check "scan enable" [expr {$stray_enables == 0}] \
        "$stray_enables scan flops with SE off the $scan_enable tree, $spare_enables unused spare flops tied off"

    set in_chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set scan_in  [$block findBTerm "$scan_in_port\[$chain\]"]
        set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
            check "scan chain $chain" 0 "port missing or open"
            continue
        }

        set net [$scan_in getNet]
        set length 0
        set last ""
        set fault ""
        while {1} {
            set nets [through_buffers $net]
            if {[$scan_out getNet] in $nets} break
            set next {}
            foreach reached $nets {
                foreach iterm [$reached getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        lappend next [$iterm getInst]
                    }
                }
            }
            if {[llength $next] != 1} {
                set fault "[llength $next] scan inputs after [expr {$last eq {} ? {the port} : [$last getName]}]"
                break
            }
            set last [lindex $next 0]
            if {[dict exists $in_chains $last]} {
                set fault "[$last getName] is already in chain [dict get $in_chains $last]"
                break
            }
            dict set in_chains $last $chain
            incr length
            set net [[$last findITerm QN] getNet]
            if {$net eq "NULL"} {
                set fault "[$last getName] has an open QN"
                break
            }
        }
        if {$fault eq "" && $last ne "" && $last in $first_stages} {
            set fault "ends on the synchronizer stage [$last getName]"
        }
        check "scan chain $chain" [expr {$fault eq "" && $length > 0}] \
            [expr {$fault eq "" ? "$length flops from $scan_in_port\[$chain\] to $scan_out_port\[$chain\]" : $fault}]
    }
    set spares_off 0
    foreach inst $scan_flops {
        set data [[$inst findITerm D] getNet]
        if {![dict exists $in_chains $inst] && [regexp {^spare_} [$inst getName]]
            && $data ne "NULL" && [regexp {^spare_\d+_tie_\d+$} [$data getName]]} {
            incr spares_off
        }
    }
    check "scan chains complete" [expr {[dict size $in_chains] + $spares_off == [llength $scan_flops]}] \
        "[dict size $in_chains] of [llength $scan_flops] scan flops on the $scan_chains chains, $spares_off unused spare flops apart"

} error]} {
    puts "FAIL  check could not run: $error"
    incr failed
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
