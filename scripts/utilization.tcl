# ----------------------------------------------------------------------------
# utilization.tcl    Starting and final utilization of the core
# ----------------------------------------------------------------------------
#
# Run by make utilization, which sets METRICS_START_DEF (the floorplan),
# METRICS_DEF (the final layout) and the FLOW_* variables.

set utilization_tolerance 0.5

set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}

# Areas in um2 of one layout: the core, the logic cells (standard cells less
# taps, fillers, decaps and antenna cells), the physical-only cells, the
# macros, and the macro halos within the core
proc layout_areas {def_file} {
    read_def $def_file
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set halo  [expr {round($::macro_halo * $dbu)}]

    set areas [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] \
                   logic 0.0 physical 0.0 macro 0.0 halo 0.0 cells 0 spare 0.0 spares 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set width  [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
            set height [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
            dict set areas macro [expr {[dict get $areas macro] + $area}]
            dict set areas halo  [expr {[dict get $areas halo] + double($width) * $height / $dbu / $dbu - $area}]
        } elseif {[$master getType] in $::physical_types} {
            dict set areas physical [expr {[dict get $areas physical] + $area}]
        } elseif {[string match spare_* [$inst getName]]} {
            dict set areas spare [expr {[dict get $areas spare] + $area}]
            dict incr areas spares
        } else {
            dict set areas logic [expr {[dict get $areas logic] + $area}]
            dict incr areas cells
        }
    }
    set die [$block getDieArea]
    dict set areas outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                                [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    if {[dict get $areas cells] == 0} {
        error "no logic cells in $def_file"
    }

    odb::dbChip_destroy [[ord::get_db] getChip]
    return $areas
}

if {[catch {

    # ------------------------------------------------------------------------
    # Layouts
    # ------------------------------------------------------------------------

    source $::env(FLOW_BLOCK)/setup.tcl
    set utilization_target [expr {100.0 * $core_utilization}]
    set start_def $::env(METRICS_START_DEF)
    set final_def $::env(METRICS_DEF)
    foreach file [concat [list $start_def $final_def $tech_lef] $cell_lefs $macro_lefs] {
        if {![file isfile $file]} {
            error "missing input '$file'"
        }
    }

    set_thread_count $::env(FLOW_THREADS)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    set start [layout_areas $start_def]
    set final [layout_areas $final_def]
    if {[dict get $start outline] ne [dict get $final outline]} {
        error "the outlines of $start_def and $final_def differ"
    }

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------

    # Utilization counts logic cells and macros over the core, the basis on
    # which the outline was sized. Logic cells over the core less the macros
    # and their halos are reported beside it. Spare cells (specification,
    # section 15) are counted apart from the logic cells.
    puts [format "%-28s %12s %12s" "" [file tail $start_def] [file tail $final_def]]
    puts [format "%-28s %12d %12d" "logic cells" [dict get $start cells] [dict get $final cells]]
    puts [format "%-28s %12d %12d" "spare cells" [dict get $start spares] [dict get $final spares]]
    foreach {label key} {"core um2" core "logic cell area um2" logic "spare cell area um2" spare \
                         "physical-only area um2" physical "macro area um2" macro "macro halo area um2" halo} {
        puts [format "%-28s %12.1f %12.1f" $label [dict get $start $key] [dict get $final $key]]
    }
    foreach layout {start final} {
        set areas [set $layout]
        set core  [dict get $areas core]
        dict set figures $layout utilization \
            [expr {100 * ([dict get $areas logic] + [dict get $areas macro]) / $core}]
        dict set figures $layout free \
            [expr {100 * [dict get $areas logic] / ($core - [dict get $areas macro] - [dict get $areas halo])}]
        dict set figures $layout spares \
            [expr {100 * ([dict get $areas logic] + [dict get $areas spare] + [dict get $areas macro]) / $core}]
    }
    puts [format "%-28s %11.2f%% %11.2f%%" "utilization" \
              [dict get $figures start utilization] [dict get $figures final utilization]]
    puts [format "%-28s %11.2f%% %11.2f%%" "outside macros and halos" \
              [dict get $figures start free] [dict get $figures final free]]
    puts [format "%-28s %11.2f%% %11.2f%%" "utilization with spares" \
              [dict get $figures start spares] [dict get $figures final spares]]

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------

    set starting [dict get $figures start utilization]
    set verdict [expr {abs($starting - $utilization_target) <= $utilization_tolerance ? "PASS" : "MISS"}]
    puts [format "utilization: %s start %.2f %% (target %.1f %%, within %.1f points), final %.2f %%;\
                  logic cells and macros over the core; %.2f %% and %.2f %% outside macros and halos;\
                  %.2f %% with %d spare cells; %s, %s" \
              $verdict $starting $utilization_target $utilization_tolerance [dict get $figures final utilization] \
              [dict get $figures start free] [dict get $figures final free] [dict get $figures final spares] \
              [dict get $final spares] $start_def $final_def]

} error]} {
    puts "utilization: FAIL $error"
    exit 1
}

exit [expr {$verdict ne "PASS"}]
