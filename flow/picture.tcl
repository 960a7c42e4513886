# ============================================================================
# picture.tcl    PNG of a level's layout from its DEF
# ============================================================================

set build $::env(BUILD_DIR)
set stage 5_place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build/$stage.def

# Cells and pins over the die, without the supply grid over them, and the
# spare clusters' boxes, which the picture's next step outlines
source flow/picture_spares.tcl
file mkdir $build/pictures
set die [write_spare_boxes $build/pictures/$::env(LEVEL)_${stage}_spares.txt u_spare]
save_image -width $width -area $die -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/pictures/$::env(LEVEL)_$stage.png
