# ----------------------------------------------------------------------------
# floorplan.tcl    Hazelton-NR outline, macros, pins, taps, scan, spares, grid
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
set stage_input $build_dir/synth/$design_name.v
source flow/lib/read.tcl
source flow/lib/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline comes from the settings. The starting utilization that results
# counts the netlist's cells and the macros over the core, each flop at the
# area of the scan flop that replaces it below.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
        set master [[ord::get_db] findMaster SDFHx$drive$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set starting    [expr {($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "floorplan: core %.2f x %.2f um, starting utilization %.3f" $core_width $core_height $starting]
lassign $utilization_range lowest highest
if {$starting < $lowest || $starting > $highest} {
    error [format "floorplan: starting utilization %.3f outside %.2f to %.2f of the outline" \
               $starting $lowest $highest]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Ten macros in one row on the north edge, in pairs from west to east. The
# first macro of a pair is mirrored (MY) so that its pins face east, the
# second stands in R0 with its pins west, and the two face a shared channel.
# Neighbouring pairs stand back to back, one halo each apart. The free
# width of the row is shared among the five channels.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_w [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_h [expr {double([$macro_master_db getHeight]) / $dbu}]
set pairs   [llength $macro_pairs]

set channel [expr {($core_width - 2 * $pairs * $macro_w - 2 * ($pairs - 1) * $macro_halo) / $pairs}]
if {$channel < $macro_channel} {
    error "floorplan: macro channels of [format %.2f $channel] um, under $macro_channel um"
}

# The macro pins lie on M4 tracks only when a macro's y is a whole number
# of M4 pitches, so the row drops to the track below the core edge
set m4_layer [[[ord::get_db] getTech] findLayer M4]
set m4_pitch [expr {double([$m4_layer getPitch]) / $dbu}]
set north_y  [expr {floor(($core_uy - $macro_h) / $m4_pitch + 1e-6) * $m4_pitch}]

set left $core_lx
foreach pair $macro_pairs {
    if {[llength $pair] != 2} {
        error "floorplan: macro pair '$pair' does not name two macros"
    }
    foreach name $pair orient {MY R0} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $macro_master} {
            error "floorplan: no $macro_master named $name"
        }
        set x [expr {floor($left / $site_width + 1e-6) * $site_width}]
        place_macro -macro_name $name -location [list $x $north_y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set left [expr {$left + $macro_w + ($orient eq "MY" ? $channel : 2 * $macro_halo)}]
    }
}
set placed_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "floorplan: [$inst getName] is in no macro pair"
        }
        incr placed_macros
    }
}
if {$placed_macros != 2 * $pairs} {
    error "floorplan: $placed_macros macros placed, not [expr {2 * $pairs}]"
}

# The channels between the two macros of a pair are kept for the pin wires
# by soft blockages, which global placement leaves empty and legalization
# may still use. A blockage stops short of the end caps at the edges of the
# cut rows, which must not lie under it.
set tap_width [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) / $dbu}]
set inset [expr {$macro_halo + $tap_width + $site_width}]
foreach pair $macro_pairs {
    set west [[$block findInst [lindex $pair 0]] getBBox]
    set east [[$block findInst [lindex $pair 1]] getBBox]
    create_blockage -soft -region [list \
        [expr {double([$west xMax]) / $dbu + $inset}] $north_y \
        [expr {double([$east xMin]) / $dbu - $inset}] [expr {$north_y + $macro_h}]]
}

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Each macro's clock pin sits at the north end of its pin edge, on the core
# edge. Its wrapper's clock gate is fixed in the first row under the macro's
# halo, in front of the pin edge, so that the gate's output wire runs up the
# channel and stays within the reach that the clock stage checks.
set gate_row    {}
set gate_row_uy -1
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= round(($north_y - $macro_halo) * $dbu) && [$row_box yMax] > $gate_row_uy} {
        set gate_row    $row
        set gate_row_uy [$row_box yMax]
    }
}
if {$gate_row eq ""} {
    error "floorplan: no row under the macro row for its clock gates"
}
set gate_y      [expr {double([[$gate_row getBBox] yMin]) / $dbu}]
set gate_orient [$gate_row getOrient]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "floorplan: [$inst getName]/clk is not driven by a clock gate"
    }
    set gate   [$driver getInst]
    set gate_w [expr {double([[$gate getMaster] getWidth]) / $dbu}]
    set box    [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {double([$box xMax]) / $dbu}]
    } else {
        set x [expr {double([$box xMin]) / $dbu - $gate_w}]
    }
    set x [expr {round($x / $site_width) * $site_width}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($gate_y * $dbu)}]
    $gate setOrient $gate_orient
    $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of the patterns, in the order given, centred on a point of one edge
proc place_edge_pins {patterns edge center pitch layer} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    set start [expr {$center - ([llength $names] - 1) * $pitch / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $start] }
            east  { set location [list $::die_ux $start] }
            south { set location [list $start 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

set middle_x [expr {($core_lx + $core_ux) / 2}]
set middle_y [expr {($core_ly + $core_uy) / 2}]

place_edge_pins $stream_in_pins  west  $middle_y $pin_pitch_stream $pin_layer_across
place_edge_pins $stream_out_pins east  $middle_y $pin_pitch_stream $pin_layer_across
place_edge_pins $south_pins      south $middle_x $pin_pitch_south  $pin_layer_along
place_edge_pins $clock_pin       south [expr {$core_lx + $clock_pin_offset}] 0 $pin_layer_along

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares are legalized at their group centres and fixed before global
# placement, so that placement, repair, the clock tree and fill work around
# them. Their tie nets are routed with the other signal nets.
source flow/lib/spare_groups.tcl
source $::env(FLOW_BLOCK)/spares.tcl

spare_write_plan $build_dir/reports/spare_plan.tcl

lassign [spare_create] spares tie_nets
spare_legalize $spares
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
spare_protect $spares $tie_nets
spare_report $build_dir/reports/spare_cells.txt $spares

# A centre over a macro or a full row would scatter its group
set spare_reach_limit 6.0
lassign [spare_reach $spares] reach farthest
if {$reach > $spare_reach_limit} {
    error [format "floorplan: %s lies %.1f um from its group's centre, over %.1f um" \
               $farthest $reach $spare_reach_limit]
}

set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set with_spares [expr {($cell_area + $spare_area + $macro_area) / $core_width / $core_height}]
puts [format "floorplan: %d spare cells of %.1f um2, starting utilization %.3f with them" \
          [llength $spares] $spare_area $with_spares]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/lib/pdn.tcl

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-24s %10.1f um2" "netlist cell area" $cell_area]
puts $report [format "%-24s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.3f" "starting utilization" $starting]
puts $report [format "%-24s %10.1f um2" "spare cell area" $spare_area]
puts $report [format "%-24s %10.3f" "with spare cells" $with_spares]
puts $report [format "%-24s %10.1f um" "farthest spare" $reach]
puts $report [format "%-24s %10.2f um" "macro channel" $channel]
close $report

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
