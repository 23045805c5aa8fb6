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

# Five macros a half: three on the north edge from the outer corner inward,
# two on the south edge under the inner two, so that the southwest corner
# stays free for the clock pin and the southeast one for the output logic.
# The free width of the north row is shared among five equal channels, the
# middle one on the centre line between the two groups.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_w [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_h [expr {double([$macro_master_db getHeight]) / $dbu}]

set channel [expr {($core_width - 6 * $macro_w) / 5}]
if {$channel < $macro_channel} {
    error "floorplan: macro channels of [format %.2f $channel] um, under $macro_channel um"
}
# The macro pins lie on M4 tracks only when a macro's y is a whole number
# of M4 pitches, so the north row drops to the track below the core edge
set m4_layer [[[ord::get_db] getTech] findLayer M4]
set m4_pitch [expr {double([$m4_layer getPitch]) / $dbu}]
set pitch    [expr {$macro_w + $channel}]
set north_y  [expr {floor(($core_uy - $macro_h) / $m4_pitch + 1e-6) * $m4_pitch}]
set south_y  [expr {ceil($core_ly / $m4_pitch - 1e-6) * $m4_pitch}]

foreach {pattern pins_to} [list $search_macros $search_pins_to $detail_macros $detail_pins_to] {
    set names [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master
            || ![string match $pattern [$inst getName]]} continue
        $inst getName
    }]]
    if {[llength $names] != 5} {
        error "floorplan: [llength $names] macros match $pattern, not 5"
    }

    # Pins on the R0 edge face west and the mirror MY turns them east. A
    # group whose pins face east lies in the west half, and the other way.
    set orient [expr {$pins_to eq "west" ? "R0" : "MY"}]
    foreach name $names slot {0 1 2 1 2} y [list $north_y $north_y $north_y $south_y $south_y] {
        set offset [expr {round($slot * $pitch / $site_width) * $site_width}]
        if {$pins_to eq "east"} {
            set x [expr {$core_lx + $offset}]
        } else {
            set x [expr {$core_ux - $macro_w - $offset}]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        [$block findInst $name] setPlacementStatus FIRM
    }
}

# The channels between neighbours in a row are kept for the pin wires by
# soft blockages, which global placement leaves empty and legalization may
# still use. A blockage stops short of the end caps at the edges of the cut
# rows, which must not lie under it.
set tap_width [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) / $dbu}]
set inset [expr {$macro_halo + $tap_width + $site_width}]
foreach y [list $north_y $south_y] {
    set row {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isBlock] && [$box yMin] == round($y * $dbu)} {
            lappend row [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
    set row [lsort -real -index 0 $row]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        create_blockage -soft -region [list \
            [expr {[lindex $left 1] + $inset}] $y [expr {[lindex $right 0] - $inset}] [expr {$y + $macro_h}]]
    }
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
