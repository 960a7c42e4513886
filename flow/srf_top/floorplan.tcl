# ============================================================================
# floorplan.tcl    Force engine top: 2:1 die around the tile array
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Size of a master in um
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no view of $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Value rounded up to a whole number of steps
proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

foreach library [[ord::get_db] getLibs] {
    set site_row [$library findSite $site]
    if {$site_row ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_row getWidth]) / $dbu}]
set row_height [expr {double([$site_row getHeight]) / $dbu}]

# Tile pins sit on the M5 tracks of the tile, so each tile origin must be on
# both the M5 track pitch and the site grid, which meet every 9 tracks (8
# sites). The SRAM's M4 pins need its origin on the M4 track pitch and the
# rows, which meet every 8 rows.
set m5_pitch     0.048
set tile_step    [expr {$m5_pitch * 9}]
set sram_step    [expr {$row_height * 8}]

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------

lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $sram_master] sram_width sram_height

set column_pitch [round_up [expr {$tile_width + $column_channel}] $tile_step]
set row_pitch    [round_up [expr {$tile_height + $row_channel}] $row_height]
set array_width  [expr {($tile_columns - 1) * $column_pitch + $tile_width}]
set array_height [expr {$row_pitch + $tile_height}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# Height from the array and its two strips, width from the 2:1 ratio. The
# east region takes what the west region and the array leave.
set core_height [round_up [expr {$array_height + 2 * $strip_height}] $sram_step]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [expr {$die_height / $aspect_ratio}]
set core_width  [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set array_left   [expr {$core_left + [round_up $west_width $tile_step]}]
set array_right  [expr {$array_left + $array_width}]
set array_bottom [expr {$core_bottom + [round_up [expr {($core_height - $array_height) / 2}] $row_height]}]
set array_top    [expr {$array_bottom + $array_height}]
set east_width   [expr {$core_right - $array_right}]

puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Floorplan: tiles %.3f x %.3f um, array %.3f x %.3f um at (%.3f, %.3f)" \
    $tile_width $tile_height $array_width $array_height $array_left $array_bottom]
puts [format "Floorplan: channels %.3f um between columns, %.3f um between rows" \
    [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]
puts [format "Floorplan: west region %.3f um, east region %.3f um, strips %.3f um north and %.3f um south" \
    [expr {$array_left - $core_left}] $east_width [expr {$core_top - $array_top}] [expr {$array_bottom - $core_bottom}]]

source flow/srf_top/macros.tcl
