# ============================================================================
# picture.tcl    Force engine top: PNG of the routed layout
# ============================================================================

set build $::env(BUILD_DIR)
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build/6_final.def

# Cells, macros and signal wires, without the supply mesh over them
file mkdir $build/pictures
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/pictures/srf_top_routed.png
