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

# Cells and pins, without the supply grid over them
file mkdir $build/pictures
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/pictures/$::env(LEVEL)_$stage.png
