# ----------------------------------------------------------------------------
# view.tcl    Picture of a placed or routed block
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only, since the power grid would hide the cells.
# Below about one pixel a row the cells are not drawn at all, hence 1000.
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
