# ----------------------------------------------------------------------------
# spares.tcl    Spare-cell groups and kinds
# ----------------------------------------------------------------------------

# Group centres in um, from the outline and the placed macros
# (specification, section 18). The band under the macro row gets a grid
# with a column and a row for about every 28 um. Each free span of the
# macro row, between the halos of two macros or a macro and the core edge,
# gets one group for every 20 um of its width, at a quarter and three
# quarters of the row height. The configuration, control, output and
# detail-row logic get more once it is placed (spare_placed set by global
# placement), at the median of each unit's registers.
set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]
set core_lx [expr {double([$spare_core xMin]) / $spare_dbu}]
set core_ly [expr {double([$spare_core yMin]) / $spare_dbu}]
set core_ux [expr {double([$spare_core xMax]) / $spare_dbu}]
set core_uy [expr {double([$spare_core yMax]) / $spare_dbu}]

# Macro boxes with their halos, in um
set north_boxes {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $spare_dbu - $macro_halo}]
    set ux [expr {double([$box xMax]) / $spare_dbu + $macro_halo}]
    set ly [expr {double([$box yMin]) / $spare_dbu}]
    set uy [expr {double([$box yMax]) / $spare_dbu}]
    if {$ly - $core_ly < $core_uy - $uy} {
        error "spares: the plan has no macro in the south half of the core"
    }
    lappend north_boxes [list $lx $ux $ly $uy]
}
if {[llength $north_boxes] == 0} {
    error "spares: the plan needs a macro row on the north edge"
}
set band_low  $core_ly
set band_high [tcl::mathfunc::min {*}[lmap box $north_boxes { expr {[lindex $box 2] - $macro_halo} }]]

# Centres of the groups in the free spans of one macro row
proc spare_row_centres {boxes row_low row_high} {
    set centres {}
    set left $::core_lx
    foreach box [concat [lsort -real -index 0 $boxes] [list [list $::core_ux $::core_ux]]] {
        set width [expr {[lindex $box 0] - $left}]
        set count [expr {int(round($width / 20.0))}]
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {$left + ($index + 0.5) * $width / $count}]
            foreach share {0.25 0.75} {
                lappend centres [list $x [expr {$row_low + $share * ($row_high - $row_low)}]]
            }
        }
        set left [lindex $box 1]
    }
    return $centres
}

set spare_centres {}
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Band grid
set band_columns [expr {int(ceil($core_width / 28.0))}]
set band_rows    [expr {int(ceil(($band_high - $band_low) / 28.0))}]
for {set row 0} {$row < $band_rows} {incr row} {
    for {set column 0} {$column < $band_columns} {incr column} {
        lappend spare_centres [list [expr {$core_lx + ($column + 0.5) * $core_width / $band_columns}] \
                                   [expr {$band_low + ($row + 0.5) * ($band_high - $band_low) / $band_rows}] band]
    }
}

# Macro row, by x
set centres [spare_row_centres $north_boxes $band_high $core_uy]
foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
    lappend spare_centres [list {*}$centre north]
}

# Logic that takes more fixes: groups a unit, 6 um apart along x
set spare_followers {
    u_config.  config  3
    u_control. control 2
    u_output.  output  2
    u_detail.  detail  2
}
set spare_extras 0
if {[info exists spare_placed] && $spare_placed} {
    foreach {prefix label count} $spare_followers {
        set xs {}
        set ys {}
        foreach inst [$spare_block getInsts] {
            set name [$inst getName]
            if {[string first $prefix $name] != 0 || [string first {$_} $name] < 0} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} {
            error "spares: no registers under $prefix"
        }
        set middle [expr {[llength $xs] / 2}]
        set x [expr {double([lindex [lsort -integer $xs] $middle]) / $spare_dbu}]
        set y [expr {double([lindex [lsort -integer $ys] $middle]) / $spare_dbu}]
        for {set index 0} {$index < $count} {incr index} {
            lappend spare_centres [list [expr {$x + ($index - ($count - 1) / 2.0) * 6.0}] $y $label]
            incr spare_extras
        }
    }
}

set spare_groups {}
set number 0
foreach centre $spare_centres {
    incr number
    lassign $centre x y label
    lappend spare_groups [list [format %02d $number] [format %.1f $x] [format %.1f $y] $label]
}

# Cells of every group, all inputs tied low through the group's tie cells
set spare_kinds {
    {inv    INVx2_ASAP7_75t_R    2}
    {buf    BUFx2_ASAP7_75t_R    2}
    {bufx4  BUFx4f_ASAP7_75t_R   1}
    {nand2  NAND2x1_ASAP7_75t_R  2}
    {nor2   NOR2x1_ASAP7_75t_R   2}
    {nand3  NAND3x1_ASAP7_75t_R  1}
    {nor3   NOR3x1_ASAP7_75t_R   1}
    {aoi21  AOI21x1_ASAP7_75t_R  1}
    {oai21  OAI21x1_ASAP7_75t_R  1}
    {aoi22  AOI22x1_ASAP7_75t_R  1}
    {oai22  OAI22x1_ASAP7_75t_R  1}
    {xor2   XOR2x2_ASAP7_75t_R   1}
    {xnor2  XNOR2x2_ASAP7_75t_R  1}
    {ao22   AO22x1_ASAP7_75t_R   1}
    {sdfh   SDFHx1_ASAP7_75t_R   2}
    {tielo  TIELOx1_ASAP7_75t_R  3}
}

# One clock gate in every third group
set spare_gate       {icg ICGx2_ASAP7_75t_L 1}
set spare_gate_every 3
