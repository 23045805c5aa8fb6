# ----------------------------------------------------------------------------
# spare_cells.tcl    Spare-cell groups on a placed or routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input      $::env(SPARES_START)
set stage_corners    $repair_corners
set flow_stage       route
set clock_tree_built 1
source flow/lib/read.tcl
source $::env(FLOW_BLOCK)/clock.tcl
set_propagated_clock [all_clocks]
source flow/lib/eco_netlist.tcl
source $::env(FLOW_BLOCK)/spares.tcl

set out_dir $::env(SPARES_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A placed database has no fill yet, and gets none here
set start_places [eco_record_places]
set filled 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        set filled 1
        break
    }
}
remove_fillers

# ----------------------------------------------------------------------------
# Cells and tie nets
# ----------------------------------------------------------------------------

# The flops and the clock gate share one tie cell, and the gates take the
# other two in turn, so that no tie cell drives more than 21 inputs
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

set spares {}
set tie_nets {}
set count 0
foreach group $spare_groups {
    lassign $group id x y region
    incr count

    set ties {}
    set members {}
    foreach entry $spare_kinds {
        lassign $entry kind master number
        if {$kind ne "tielo"} continue
        for {set index 1} {$index <= $number} {incr index} {
            set tie [odb::dbInst_create $block [eco_master $master] spare_${id}_tielo_$index]
            set net [odb::dbNet_create $block spare_${id}_tie_$index]
            [$tie findITerm L] connect $net
            lappend ties $net
            lappend tie_nets [$net getName]
            lappend members $tie
        }
    }
    if {[llength $ties] != 3} {
        error "spare_cells: group $id needs three tie cells"
    }
    set loads {0 0}

    set cells $spare_kinds
    if {$count % $spare_gate_every == 0} {
        lappend cells $spare_gate
    }
    foreach entry $cells {
        lassign $entry kind master number
        if {$kind eq "tielo"} continue
        for {set index 1} {$index <= $number} {incr index} {
            set inst [odb::dbInst_create $block [eco_master $master] spare_${id}_${kind}_$index]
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
puts "spare_cells: [llength $spares] cells in [llength $spare_groups] groups, [llength $tie_nets] tie nets"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every start cell is locked, so the spares take the free sites that the
# fill held
eco_legalize $spares
set moved [eco_moved $start_places "placement"]
if {[llength $moved]} {
    error "spare_cells: [llength $moved] start cells moved"
}
if {$filled} {
    filler_placement $fill_cells
}
global_connect

set report [open $out_dir/spare_cells.txt w]
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

set file [open $out_dir/nets.txt w]
puts $file [join $tie_nets "\n"]
close $file

set file [open $out_dir/pins.txt w]
foreach name $tie_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        puts $file "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
}
close $file

# Later repair steps must leave the spares and their tie nets alone
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach name $tie_nets {
    [$block findNet $name] setDoNotTouch 1
}

write_db  $out_dir/patched.odb
write_def $out_dir/patched.def
