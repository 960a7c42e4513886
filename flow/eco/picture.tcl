# ============================================================================
# picture.tcl    PNG of a metal-only ECO: its nets and spares over the layout
# ============================================================================

# Reads the ECO stage's DEF and draws the region of the change: every net
# that the stage routed (ECO_PICTURE_NETS) highlighted in one colour, every
# spare that it used (ECO_PICTURE_SPARES) in another, the other nets hidden
# and the cells shown. The highlights need the viewer's own session, so the
# script runs under the graphical mode with an offscreen display and ends
# itself.

set build $::env(BUILD_DIR)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build/$::env(PICTURE_STAGE).def

proc read_names {path} {
    set stream [open $path]
    set names [split [string trim [read $stream]] \n]
    close $stream
    if {![llength $names] || [lindex $names 0] eq ""} {
        error "ECO picture: no name in $path"
    }
    return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The region holds every cell on a routed net, with 3 um around it.
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach name [read_names $::env(ECO_PICTURE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO picture: net $name is not in the layout"
    }
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    select -type Net -name $name -highlight 0
}
foreach name [read_names $::env(ECO_PICTURE_SPARES)] {
    if {[$block findInst $name] eq "NULL"} {
        error "ECO picture: spare $name is not in the layout"
    }
    select -type Inst -name $name -highlight 1
}
set area [list [expr {double($x0) / $dbu - 3}] [expr {double($y0) / $dbu - 3}] \
    [expr {double($x1) / $dbu + 3}] [expr {double($y1) / $dbu + 3}]]
puts [format "ECO picture: region %.1f %.1f %.1f %.1f um" {*}$area]

file mkdir $build/pictures
save_image -width 1000 -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    $build/pictures/$::env(LEVEL)_eco_change.png
exit
