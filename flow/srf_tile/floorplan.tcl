# ============================================================================
# floorplan.tcl    Pair-force tile: near-square core at the set utilization
# ============================================================================

# Cell area of the synthesized netlist
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core of whole sites and rows, height over width near the aspect ratio
foreach library [[ord::get_db] getLibs] {
    set site_row [$library findSite $site]
    if {$site_row ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site_row getWidth]) / $dbu}]
set row_height  [expr {double([$site_row getHeight]) / $dbu}]
set core_area   [expr {$cell_area / $utilization}]
set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set rows        [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]

# A frozen outline, once the top is laid out around it, wins.
if {[llength $core_sites]} {
    set sites $core_sites
    set rows  $core_rows
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $cell_area $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
