# ============================================================================
# picture_spares.tcl    Spare cluster boxes for a layout picture
# ============================================================================

# Writes the die's box in um, which the picture is drawn over, then each
# spare cluster's box, one line a cluster, and returns the die's box.
proc write_spare_boxes {path prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp "^(${prefix}\\d+)_" [$inst getName] -> cluster]} {
            continue
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x0 y0 x1 y1
            set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $cluster $corners
    }
    set die [$block getDieArea]
    set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set stream [open $path w]
    puts $stream "die $area"
    dict for {cluster corners} $boxes {
        lassign $corners x0 y0 x1 y1
        puts $stream [format "%s %.3f %.3f %.3f %.3f" $cluster [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    close $stream
    return $area
}
