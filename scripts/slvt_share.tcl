# ----------------------------------------------------------------------------
# slvt_share.tcl    SLVT share of the standard cells in a DEF
# ----------------------------------------------------------------------------
#
# Run by make slvt, which sets METRICS_DEF and the FLOW_* variables.

set slvt_limit 25

# Taps, fillers, decaps and antenna cells
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}

if {[catch {

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------

    source $::env(FLOW_BLOCK)/setup.tcl
    set def_file $::env(METRICS_DEF)
    foreach file [concat [list $def_file $tech_lef] $cell_lefs $macro_lefs] {
        if {![file isfile $file]} {
            error "missing input '$file'"
        }
    }

    set_thread_count $::env(FLOW_THREADS)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file

    # ------------------------------------------------------------------------
    # Cells by threshold flavor
    # ------------------------------------------------------------------------

    # Spare cells (specification, section 15) are counted apart
    set logic    {R 0 L 0 SL 0}
    set physical {R 0 L 0 SL 0}
    set spares   {R 0 L 0 SL 0}
    set unknown  {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            lappend unknown [$master getName]
        } elseif {[$master getType] in $physical_types} {
            dict incr physical $flavor
        } elseif {[string match spare_* [$inst getName]]} {
            dict incr spares $flavor
        } else {
            dict incr logic $flavor
        }
    }
    if {[llength $unknown]} {
        error "[llength $unknown] cells of no known flavor, first [lindex $unknown 0]"
    }

    set logic_cells [tcl::mathop::+ {*}[dict values $logic]]
    set all_cells   [expr {$logic_cells + [tcl::mathop::+ {*}[dict values $physical]]}]
    set logic_slvt  [dict get $logic SL]
    set all_slvt    [expr {$logic_slvt + [dict get $physical SL]}]
    if {$logic_cells == 0} {
        error "no standard cells in $def_file"
    }

    puts [format "%-8s %10s %8s %12s %8s" flavor "logic" "%" "with phys." "%"]
    foreach flavor {R L SL} {
        set with_physical [expr {[dict get $logic $flavor] + [dict get $physical $flavor]}]
        puts [format "%-8s %10d %8.2f %12d %8.2f" ${flavor}VT [dict get $logic $flavor] \
                  [expr {100.0 * [dict get $logic $flavor] / $logic_cells}] \
                  $with_physical [expr {100.0 * $with_physical / $all_cells}]]
    }
    puts [format "%-8s %10d %8s %12d" total $logic_cells "" $all_cells]
    set spare_cells [tcl::mathop::+ {*}[dict values $spares]]
    puts [format "spare cells %d (R %d, L %d, SL %d), not in the figures above" $spare_cells \
              [dict get $spares R] [dict get $spares L] [dict get $spares SL]]

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------

    # The limit counts logic cells, tie cells included. The share with the
    # physical-only cells is reported beside it.
    set verdict [expr {100 * $logic_slvt <= $slvt_limit * $logic_cells ? "PASS" : "MISS"}]
    puts [format "slvt: %s %.3f %% SLVT, %d of %d logic cells (at most %d %%); %.3f %%, %d of %d with physical-only cells; %s" \
              $verdict [expr {100.0 * $logic_slvt / $logic_cells}] $logic_slvt $logic_cells $slvt_limit \
              [expr {100.0 * $all_slvt / $all_cells}] $all_slvt $all_cells $def_file]

} error]} {
    puts "slvt: FAIL $error"
    exit 1
}

exit [expr {$verdict ne "PASS"}]
