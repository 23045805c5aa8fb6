# ----------------------------------------------------------------------------
# eco_metal.tcl    Metal-only functional ECO on spare cells
# ----------------------------------------------------------------------------

# Reads the routed database with spares and the edits of scripts/eco_spares.py,
# and writes the patched database and DEF with the list of nets to route.
# No cell is added, removed, resized or moved.

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input      $::env(ECO_START)
set stage_corners    $repair_corners
set flow_stage       route
set clock_tree_built 1
source flow/lib/read.tcl
source $::env(FLOW_BLOCK)/clock.tcl
set_propagated_clock [all_clocks]
source flow/lib/eco_netlist.tcl
source $::env(ECO_EDITS)

set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set start_places [eco_record_places]
set touched {}
set new_pins {}
set stitched_repairs {}

proc eco_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [eco_db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_metal: no cell $name"
    }
    return $inst
}

# A spare's pin leaves its tie net before it joins the patch
proc eco_attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_metal: no pin $pin on [$inst getName]"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    lappend ::new_pins [list [$inst getName] $pin]
}

proc eco_spec {spec} {
    lassign $spec kind name pin
    if {$kind eq "pin"} {
        set inst [eco_inst $name]
        set spec [list pin [$inst getName] $pin]
    }
    return [eco_net $spec]
}

# The spares and their tie nets are kept from repair steps. The edits
# lift that for this stage.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

foreach entry $eco_connects {
    lassign $entry name pin spec
    eco_attach [eco_inst $name] $pin [eco_spec $spec]
}

# ----------------------------------------------------------------------------
# Rectification points
# ----------------------------------------------------------------------------

# The routed net keeps its name and loads. Its old driver is cut off and
# left open, and the pins of the new cone's output net join it.
foreach entry $eco_cuts {
    lassign $entry name spec
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal: no net $name"
    }
    set source [eco_spec $spec]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            puts "eco_metal: [$net getName] no longer driven by [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            $iterm disconnect
        }
    }
    foreach iterm [$source getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$inst findITerm $pin] connect $net
        lappend new_pins [list [$inst getName] $pin]
    }
    dict unset touched [$source getName]
    odb::dbNet_destroy $source
    dict set touched [$net getName] 1
}

foreach entry $eco_pins {
    lassign $entry name pin spec
    eco_attach [eco_inst $name] $pin [eco_spec $spec]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# A spare flop that becomes a register takes its data, and the clock leaf
# of the nearest register under the same gate
set stitched {}
foreach entry $eco_spare_flops {
    lassign $entry register name data clock
    set inst [eco_inst $name]
    eco_attach $inst D [eco_spec $data]

    lassign $clock kind source
    if {$kind eq "gate"} {
        set root [[[eco_inst $source] findITerm GCLK] getNet]
    } else {
        set root [[$block findBTerm $source] getNet]
    }
    set sinks [eco_clock_sinks $root]
    if {![llength $sinks]} {
        error "eco_metal: no register under the clock of $register"
    }
    set nearest [lindex [lsort -integer -index 1 [lmap sink $sinks { list $sink [eco_distance $sink $inst] }]] 0 0]
    set leaf [[$nearest findITerm CLK] getNet]
    eco_attach $inst CLK $leaf

    # The new register joins the chain right behind the nearest register on
    # the same clock leaf, so that the new scan link starts and ends on one
    # leaf and needs no hold buffer
    set previous $nearest
    set link [[$previous findITerm QN] getNet]
    set next {}
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "eco_metal: the scan link after [$previous getName] has [llength $next] scan inputs"
    }
    set next [lindex $next 0]
    set next_inst [$next getInst]
    $next disconnect
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create $block eco2_scan_[$inst getName]]
        [$inst findITerm QN] connect $out
    }
    $next connect $out
    dict set touched [$out getName] 1
    lappend new_pins [list [$next_inst getName] SI]
    eco_attach $inst SI $link
    eco_attach $inst SE [[$previous findITerm SE] getNet]

    lappend stitched [list $register $name [$previous getName] [$next_inst getName]]
    puts "eco_metal: $register is $name, clocked and scanned behind [$previous getName], ahead of [$next_inst getName]"
}

# Hold repair with spare buffers: the buffer takes the register input's
# net, and the input moves to the buffer's output
set repairs {}
if {[info exists ::env(ECO_REPAIRS)] && [file exists $::env(ECO_REPAIRS)]} {
    set file [open $::env(ECO_REPAIRS)]
    set repairs [split [string trim [read $file]] "\n"]
    close $file
}
set count 0
foreach entry $repairs {
    if {$entry eq ""} continue
    lassign $entry name pin spare
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: no cell $name to repair"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    dict set touched [$net getName] 1
    set buffer [eco_inst $spare]
    eco_attach $buffer A $net
    set out [odb::dbNet_create $block eco2_hold_$count]
    eco_attach $buffer Y $out
    $iterm connect $out
    lappend new_pins [list $name $pin]
    lappend stitched_repairs [list $name $pin $spare]
    puts "eco_metal: hold buffer $spare ahead of $name/$pin"
    incr count
}

set moved [eco_moved $start_places "edits"]
if {[llength $moved]} {
    error "eco_metal: [llength $moved] cells moved"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set report [open $out_dir/eco_cells.txt w]
foreach entry $eco_connects {
    puts $report [format "connect  %-24s %-4s %s" {*}$entry]
}
foreach entry $eco_cuts {
    puts $report [format "cut      %-40s %s" {*}$entry]
}
foreach entry $stitched {
    puts $report [format "register %-40s %-20s behind %s, ahead of %s" {*}$entry]
}
foreach entry $stitched_repairs {
    puts $report [format "hold     %-40s %-4s %s" {*}$entry]
}
close $report

set file [open $out_dir/nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file $name
    }
}
close $file
puts "eco_metal: [dict size $touched] nets touched"

# Spare flops that became registers, for the equivalence proof
set file [open $out_dir/registers.txt w]
foreach entry $stitched {
    lassign $entry register name
    puts $file "$name=$register"
}
close $file

set file [open $out_dir/pins.txt w]
puts $file [join [lsort -unique $new_pins] "\n"]
close $file

write_db  $out_dir/patched.odb
write_def $out_dir/patched.def
