# ============================================================================
# spares.tcl    Spare cell clusters, tied off and fixed
# ============================================================================

# A cluster is two abutting rows of spare cells (spare_rows), the first cell
# of each row a low tie that holds the row's inputs. A spare flip-flop's
# clock pin joins its clock's root net, so that the tree gives it a leaf.
# Every spare is fixed, kept out of the scan chains, and every spare gate
# and tie is held from repair and resizing (specification, section 16).

# Master of a spare, in the level's spare flavour
proc spare_master {short} {
    global spare_flavour
    set master [[ord::get_db] findMaster ${short}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        error "spares: no cell $short"
    }
    return $master
}

# Boxes that a cluster may not overlap, in dbu: fixed cells with their
# halos, and hard placement blockages
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_free {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# Rows by their height, in dbu: each entry the row and its span
proc spare_row_table {} {
    set table {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend table [$box yMin] [list $row [$box xMin] [$box xMax]]
    }
    return $table
}

# Row that holds the span x0..x1 at height y, or NULL
proc spare_row {table y x0 x1} {
    if {[dict exists $table $y]} {
        foreach entry [dict get $table $y] {
            lassign $entry row left right
            if {$left <= $x0 && $right >= $x1} {
                return $row
            }
        }
    }
    return NULL
}

# Lower left corner of the free two-row span of the given width nearest to
# the point (x, y), searched row by row and site by site within the reach
proc spare_spot {rows_table boxes x y width reach} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set step [$site getWidth]
    set height [$site getHeight]
    set origin_x [[[lindex $rows 0] getBBox] xMin]
    set origin_y [[[lindex $rows 0] getBBox] yMin]
    foreach row $rows {
        set origin_x [expr {min($origin_x, [[$row getBBox] xMin])}]
        set origin_y [expr {min($origin_y, [[$row getBBox] yMin])}]
    }
    set base_row  [expr {int(round(($y - $height) - $origin_y) / $height)}]
    set base_site [expr {int(round(($x - $width / 2.0) - $origin_x) / $step)}]
    set best {}
    set best_distance 1e30
    set rows_reach  [expr {int($reach / $height)}]
    set sites_reach [expr {int($reach / $step)}]
    for {set dr 0} {$dr <= $rows_reach} {incr dr} {
        foreach r [lsort -unique [list [expr {$base_row - $dr}] [expr {$base_row + $dr}]]] {
            set y0 [expr {$origin_y + $r * $height}]
            set dy [expr {abs($y0 + $height - $y)}]
            if {$dy >= $best_distance} {
                continue
            }
            for {set ds 0} {$ds <= $sites_reach} {incr ds} {
                if {$ds * $step >= $best_distance} {
                    break
                }
                foreach s [lsort -unique [list [expr {$base_site - $ds}] [expr {$base_site + $ds}]]] {
                    set x0 [expr {$origin_x + $s * $step}]
                    set x1 [expr {$x0 + $width}]
                    if {[spare_row $rows_table $y0 $x0 $x1] eq "NULL" || [spare_row $rows_table [expr {$y0 + $height}] $x0 $x1] eq "NULL"} {
                        continue
                    }
                    if {![spare_free $boxes $x0 $y0 $x1 [expr {$y0 + 2 * $height}]]} {
                        continue
                    }
                    set distance [expr {hypot($x0 + $width / 2.0 - $x, $y0 + $height - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $x0 $y0]
                    }
                }
            }
        }
    }
    return $best
}

# Inserts every cluster of spare_sites, fixed and tied, and reports them
proc insert_spares {} {
    global spare_rows spare_sites spare_prefix spare_flavour
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [spare_obstacles]
    set rows_table [spare_row_table]

    # Width of the cluster, its widest row
    set width 0
    foreach row $spare_rows {
        set row_width 0
        foreach short $row {
            incr row_width [[spare_master $short] getWidth]
        }
        set width [expr {max($width, $row_width)}]
    }

    set count 0
    set cells 0
    set area 0.0
    set table {}
    foreach site $spare_sites {
        lassign $site region clock x y
        incr count
        set cluster [format "%s%02d" $spare_prefix $count]
        # Obstacles near the target only
        set tx [expr {round($x * $dbu)}]
        set ty [expr {round($y * $dbu)}]
        set margin [expr {round(16 * $dbu) + $width}]
        set near {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $tx - $margin && $bx0 < $tx + $margin && $by1 > $ty - $margin && $by0 < $ty + $margin} {
                lappend near $box
            }
        }
        set spot [spare_spot $rows_table $near $tx $ty $width [expr {round(12 * $dbu)}]]
        if {$spot eq ""} {
            error "spares: no free place for cluster $cluster ($region) within 12 um of ($x, $y)"
        }
        lassign $spot x0 y0
        set clock_net [$block findNet $clock]
        if {$clock_net eq "NULL"} {
            error "spares: no clock net $clock for cluster $cluster"
        }
        set row_index 0
        foreach row $spare_rows {
            set letter [lindex {a b c d} $row_index]
            set row_y [expr {$y0 + $row_index * [[spare_master [lindex $row 0]] getHeight]}]
            set orient [[spare_row $rows_table $row_y $x0 $x0] getOrient]
            set tie_net [odb::dbNet_create $block ${cluster}_lo_$letter]
            set position $x0
            set index 0
            foreach short $row {
                set master [spare_master $short]
                set inst [odb::dbInst_create $block $master [format "%s_%s%02d" $cluster $letter $index]]
                $inst setOrient $orient
                $inst setLocation $position $row_y
                $inst setPlacementStatus FIRM
                incr position [$master getWidth]
                incr index
                incr cells
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        # The row's first low tie holds the row; other
                        # outputs stay open.
                        if {$index == 1 && [string match TIELO* $short]} {
                            $iterm connect $tie_net
                        }
                    } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
                # Gates and ties are held; a held flip-flop would stop the
                # tree builder, and its place is fixed.
                if {![string match DFF* $short]} {
                    $inst setDoNotTouch 1
                }
            }
            $tie_net setDoNotTouch 1
            incr row_index
        }
        lappend boxes [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * [[spare_master [lindex [lindex $spare_rows 0] 0]] getHeight]}]]
        lappend table [format "%-10s %-8s %-5s target (%7.2f, %7.2f) placed (%7.2f, %7.2f)" $cluster $region $clock \
            $x $y [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
    global_connect
    puts "Spares: $count clusters, $cells cells, [format %.2f $area] um2"
    foreach line $table {
        puts "Spares: $line"
    }
    return [list $count $cells $area]
}
