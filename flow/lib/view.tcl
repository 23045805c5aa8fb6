# ----------------------------------------------------------------------------
# view.tcl    Picture of the placed block for the README
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/place.def

# Cells, macros and pins only, since the power grid would hide the cells.
# Below about one pixel a row the cells are not drawn at all, hence 1000.
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/place.png
