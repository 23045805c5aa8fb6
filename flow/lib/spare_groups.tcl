# ----------------------------------------------------------------------------
# spare_groups.tcl    Spare-cell groups, tie nets and legal places
# ----------------------------------------------------------------------------

# Inputs of a spare that its group's tie cells hold low
proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare_groups: no master $name"
    }
    return $master
}

# ----------------------------------------------------------------------------
# Cells and tie nets
# ----------------------------------------------------------------------------

# Creates every group of the plan with each cell at its group's centre, and
# returns the spares and the names of their tie nets. The flops and the
# clock gate share one tie cell, and the gates take the other two in turn
# by load.
proc spare_create {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set spares {}
    set tie_nets {}
    foreach group $::spare_groups {
        lassign $group id x y region

        set ties {}
        set members {}
        foreach entry $::spare_kinds {
            lassign $entry kind master number
            if {$kind ne "tielo"} continue
            for {set index 1} {$index <= $number} {incr index} {
                set tie [odb::dbInst_create $block [spare_master $master] spare_${id}_tielo_$index]
                set net [odb::dbNet_create $block spare_${id}_tie_$index]
                [$tie findITerm L] connect $net
                lappend ties $net
                lappend tie_nets [$net getName]
                lappend members $tie
            }
        }
        if {[llength $ties] != 3} {
            error "spare_groups: group $id needs three tie cells"
        }
        set loads {0 0}

        # The gate goes by the group's number in the whole plan, so that the
        # groups added after global placement keep one gate in every few
        set cells $::spare_kinds
        if {([scan $id %d] - 1) % $::spare_gate_every == 0} {
            lappend cells $::spare_gate
        }
        foreach entry $cells {
            lassign $entry kind master number
            if {$kind eq "tielo"} continue
            for {set index 1} {$index <= $number} {incr index} {
                set inst [odb::dbInst_create $block [spare_master $master] spare_${id}_${kind}_$index]
                set pins [spare_inputs $inst]
                if {[regexp {^(SDFH|ICG)} $master]} {
                    set tie [lindex $ties 2]
                } else {
                    set side [expr {[lindex $loads 0] <= [lindex $loads 1] ? 0 : 1}]
                    set tie [lindex $ties $side]
                    lset loads $side [expr {[lindex $loads $side] + [llength $pins]}]
                }
                foreach iterm $pins {
                    $iterm connect $tie
                }
                lappend members $inst
            }
        }

        foreach inst $members {
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
        }
        lappend spares {*}$members
    }
    puts "spare_groups: [llength $spares] cells in [llength $::spare_groups] groups, [llength $tie_nets] tie nets"
    return [list $spares $tie_nets]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Detailed placement legalizes every cell that is not fixed, unplaced ones
# included, so every other cell is locked while the spares find their
# sites and gets its own status back afterwards
proc spare_legalize {spares} {
    set moving {}
    foreach inst $spares {
        dict set moving $inst 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $moving $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED PLACED SUGGESTED}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# The largest distance in um from a spare to its group's centre in the
# plan, and the name of that spare
proc spare_reach {spares} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set centres {}
    foreach group $::spare_groups {
        lassign $group id x y
        dict set centres $id [list $x $y]
    }
    set worst {0.0 {}}
    foreach inst $spares {
        regexp {^spare_(\d+)_} [$inst getName] -> id
        lassign [dict get $centres $id] x y
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x,
                                  ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance [$inst getName]]
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Protection and reports
# ----------------------------------------------------------------------------

# Later repair steps must leave the spares and their tie nets alone
proc spare_protect {spares tie_nets} {
    set block [ord::get_db_block]
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    foreach name $tie_nets {
        [$block findNet $name] setDoNotTouch 1
    }
}

proc spare_report {file_name spares} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set report [open $file_name w]
    foreach inst $spares {
        lassign [$inst getLocation] x y
        puts $report [format "%-24s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
                          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $report
}

# The plan as placed, which the spare check reads
proc spare_write_plan {file_name} {
    set plan [open $file_name w]
    puts $plan "# Spare groups of this layout, written by the flow from spares.tcl"
    puts $plan "set spare_groups {"
    foreach group $::spare_groups {
        puts $plan "    {$group}"
    }
    puts $plan "}"
    puts $plan "set spare_kinds {"
    foreach kind $::spare_kinds {
        puts $plan "    {$kind}"
    }
    puts $plan "}"
    puts $plan "set spare_gate {$::spare_gate}"
    puts $plan "set spare_gate_every $::spare_gate_every"
    close $plan
}
