# ----------------------------------------------------------------------------
# held_route.tcl    Route changed nets with every other wire held
# ----------------------------------------------------------------------------

# The router moves wires of nets that a change did not name. To hold them,
# this scratch session reads the patched DEF, turns every other routed net
# into a special net with its shapes as special wires, and routes only the
# nets listed in HELD_ROUTE_NETS. The result is spliced back into the
# patched DEF by scripts/def_splice.py.

source $::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(HELD_ROUTE_DEF)
set block [ord::get_db_block]

set routed {}
set file [open $::env(HELD_ROUTE_NETS)]
foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $file

# ----------------------------------------------------------------------------
# Nets over the pins of the listed nets
# ----------------------------------------------------------------------------

# A held wire on M2 or a via onto it over a new pin of a listed net can
# leave that pin with no access point. Such nets are routed again too. The
# new pins are listed in HELD_ROUTE_PINS, as instance and pin on each line.
set pin_margin [expr {round(0.036 * [$block getDbUnitsPerMicron])}]
set bucket_size [expr {[$block getDbUnitsPerMicron]}]
set pin_boxes {}
set file [open $::env(HELD_ROUTE_PINS)]
set new_pins [split [string trim [read $file]] "\n"]
close $file
foreach line $new_pins {
    lassign $line name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "held_route: no pin $name/$pin"
    }
    set box [[$inst findITerm $pin] getBBox]
    set x0 [expr {[$box xMin] - $pin_margin}]
    set x1 [expr {[$box xMax] + $pin_margin}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
            dict lappend pin_boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
        }
    }
}

proc held_over_pin {pin_boxes bucket_size x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
            if {![dict exists $pin_boxes "$bx,$by"]} continue
            foreach box [dict get $pin_boxes "$bx,$by"] {
                lassign $box px0 py0 px1 py1
                if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                    return 1
                }
            }
        }
    }
    return 0
}

set released {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
# Clock nets are never routed again, since the tree's delays must hold
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
            continue
        }
        if {[held_over_pin $pin_boxes $bucket_size [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            lappend released [$net getName]
            break
        }
    }
}
foreach name $released {
    dict set routed $name 1
}
puts "held_route: [llength $released] nets over the listed nets' pins are routed again"

# ----------------------------------------------------------------------------
# Held nets as special wires
# ----------------------------------------------------------------------------

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $routed $name]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set routed $name 2
        continue
    }
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
dict for {name state} $routed {
    if {$state != 2} {
        error "held_route: no net $name in the patched DEF"
    }
}
puts "held_route: $held nets held, [dict size $routed] nets to route"

# ----------------------------------------------------------------------------
# Routing of the listed nets
# ----------------------------------------------------------------------------

# A clock net that a change names takes the layers of the tree's inner
# levels. On the signal layers the settings gate's leaf came out on M4
# and its sinks' slew rose from 41 to 64 ps at TT, over the 60 ps limit.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
detailed_route -output_drc $::env(HELD_ROUTE_OUT).drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $route_iterations -verbose 1

set file [open $::env(HELD_ROUTE_OUT).drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "held_route: $violations routing violations"

write_def $::env(HELD_ROUTE_OUT)
set file [open $::env(HELD_ROUTE_OUT).nets w]
puts $file [join [dict keys $routed] "\n"]
close $file
