# ============================================================================
# picture.tcl    Force engine top: PNG of the routed layout
# ============================================================================

set build $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build/$stage.def

# Cells, macros and signal wires over the die, without the supply mesh over
# them, and the spare clusters' boxes, which the picture's next step outlines
source flow/picture_spares.tcl
file mkdir $build/pictures
set die [write_spare_boxes $build/pictures/srf_top_routed_spares.txt u_spare]
save_image -width $width -area $die -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/pictures/srf_top_routed.png
