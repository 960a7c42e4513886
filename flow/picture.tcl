# ============================================================================
# picture.tcl    PNG of the placed level from its DEF
# ============================================================================

set build $::env(BUILD_DIR)

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build/5_place.def

# Cells and pins, without the supply grid over them
file mkdir $build/pictures
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/pictures/$::env(LEVEL)_placed.png
