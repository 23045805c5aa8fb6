# ----------------------------------------------------------------------------
# eco_netlist.tcl    Functional edits on a routed database
# ----------------------------------------------------------------------------

# Edit lists, as scripts/eco_cones.py writes them:
#   eco_gates  {name master {pin net ...}}   copied gates
#   eco_flops  {name master d clock qn}      new registers
#   eco_pins   {inst pin net}                inputs of changed registers
# A net is {net NAME}, {pin INST PIN}, {port NAME} or {new NAME}.

proc eco_net {spec} {
    set block [ord::get_db_block]
    lassign $spec kind name pin
    switch -- $kind {
        net {
            set net [$block findNet $name]
        }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        pin {
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[$iterm getId]"]
                $iterm connect $net
            }
        }
        default {
            error "eco: unknown net kind '$kind'"
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for {$spec}"
    }
    return $net
}

# Register names from the netlist keep their bus brackets escaped in the
# database, as those that the netlist reader made
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

# A net is dead when nothing reads it. Its driver goes once all of the
# driver's outputs are dead, and so on up the cone.
proc eco_dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

proc eco_sweep {names} {
    set block [ord::get_db_block]
    set removed {}
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || ![eco_dead_net $net]} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        foreach inst $drivers {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} [$master getName]]} continue
            set live 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![eco_dead_net [$iterm getNet]]} {
                    set live 1
                }
            }
            if {$live} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
            lappend removed [list [$inst getName] [$master getName]]
            odb::dbInst_destroy $inst
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# The nets whose pins change are kept by name, so that their wires can be
# taken off before routing
proc eco_apply {} {
    set block [ord::get_db_block]
    set touched {}
    set added {}

    foreach gate $::eco_gates {
        lassign $gate name master pins
        set inst [odb::dbInst_create $block [eco_master $master] $name]
        foreach {pin spec} $pins {
            set net [eco_net $spec]
            [$inst findITerm $pin] connect $net
            dict set touched [$net getName] 1
        }
        lappend added $inst
    }

    foreach flop $::eco_flops {
        lassign $flop name master d clock qn
        set inst [odb::dbInst_create $block [eco_master $master] [eco_db_name $name]]
        foreach {pin spec} [list D $d QN $qn] {
            set net [eco_net $spec]
            [$inst findITerm $pin] connect $net
            dict set touched [$net getName] 1
        }
        lappend added $inst
    }

    set old_nets {}
    foreach edit $::eco_pins {
        lassign $edit name pin spec
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no register $name"
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        set net [eco_net $spec]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend old_nets [$old getName]
            dict set touched [$old getName] 1
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }

    set ::eco_removed [eco_sweep $old_nets]
    set ::eco_added $added
    set ::eco_touched $touched
    puts [format "eco: %d gates and %d registers added, %d pins moved, %d cells removed" \
              [llength $::eco_gates] [llength $::eco_flops] [llength $::eco_pins] [llength $::eco_removed]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# New cells start at the mean of the cells they connect to, found over a
# few rounds so that chains of new cells settle between their ends
proc eco_seed_locations {cells} {
    set locations {}
    foreach inst $cells {
        dict set locations $inst {}
    }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[dict exists $locations $peer]} {
                        set place [dict get $locations $peer]
                        if {$place eq {}} continue
                    } else {
                        set place [$peer getLocation]
                    }
                    lassign $place x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count} {
                dict set locations $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    foreach inst $cells {
        set place [dict get $locations $inst]
        if {$place eq {}} {
            set place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}

# Every start cell is locked while the new cells are legalized, so that
# none of them moves
proc eco_legalize {cells} {
    set moving {}
    foreach inst $cells {
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $moving $inst]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Clock and scan of new registers
# ----------------------------------------------------------------------------

proc eco_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The registers under a clock gate, through the buffers of its tree
proc eco_clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            } elseif {[regexp {^(BUF|CLKBUF|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# A new register takes the clock leaf of the nearest register under the
# same gate, and joins the scan chain just ahead of the nearest old
# register: it takes that register's scan input and feeds it in turn
proc eco_clock_and_scan {} {
    set block [ord::get_db_block]
    set added {}
    foreach inst $::eco_added {
        dict set added $inst 1
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $added $inst]} {
            lappend flops $inst
        }
    }
    set ::eco_stitched {}
    foreach flop $::eco_flops {
        lassign $flop name master d clock qn
        set inst [$block findInst [eco_db_name $name]]

        lassign $clock kind source
        if {$kind eq "gate"} {
            set root [[[$block findInst $source] findITerm GCLK] getNet]
        } else {
            set root [[$block findBTerm $source] getNet]
        }
        set sinks [eco_clock_sinks $root]
        if {![llength $sinks]} {
            error "eco: no register under the clock of $name"
        }
        set nearest [lindex [lsort -integer -index 1 [lmap sink $sinks { list $sink [eco_distance $sink $inst] }]] 0 0]
        set leaf [[$nearest findITerm CLK] getNet]
        [$inst findITerm CLK] connect $leaf
        dict set ::eco_touched [$leaf getName] 1

        set next [lindex [lsort -integer -index 1 [lmap other $flops { list $other [eco_distance $other $inst] }]] 0 0]
        set scan_in [[$next findITerm SI] getNet]
        set enable [[$next findITerm SE] getNet]
        set out [[$inst findITerm QN] getNet]
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $out
        [$inst findITerm SI] connect $scan_in
        [$inst findITerm SE] connect $enable
        foreach net [list $scan_in $enable $out] {
            dict set ::eco_touched [$net getName] 1
        }
        lappend ::eco_stitched [list $name [$next getName] [$nearest getName]]
        puts "eco: $name clocked beside [$nearest getName], scanned ahead of [$next getName]"
    }
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Places of the start cells, fill aside, to find any that a step moved
proc eco_record_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc eco_moved {places step} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    puts "eco: [llength $moved] start cells moved after $step [lrange $moved 0 9]"
    return $moved
}

# Setup repair can shift a cell for a shorter wire. Such a start cell goes
# back to its place, and legalization then moves the new cells around it.
proc eco_restore {places names} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        lassign [dict get $places $name] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
    }
}
