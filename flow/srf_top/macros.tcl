# ============================================================================
# macros.tcl    Force engine top: tiles and SRAMs by query
# ============================================================================

# Instances of a master, by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Macro placed and fixed with its lower left corner at x, y
proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "Macro: %-40s %-4s (%.3f, %.3f) to (%.3f, %.3f)" $name $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile t stands in column t mod 4. Tiles 0 to 3 form the north row with
# their pins on the north edge, and tiles 4 to 7 the south row, mirrored so
# that their pins face the south strip.
set tiles [instances_of $tile_master]
if {[llength $tiles] != 2 * $tile_columns} {
    error "macros: [llength $tiles] instances of $tile_master, expected [expr {2 * $tile_columns}]"
}
foreach name $tiles {
    if {![regexp {(\d+)$} $name -> number]} {
        error "macros: no tile number in $name"
    }
    set column [expr {$number % $tile_columns}]
    set x [expr {$array_left + $column * $column_pitch}]
    if {$number < $tile_columns} {
        place_fixed $name $x [expr {$array_bottom + $row_pitch}] R0
    } else {
        place_fixed $name $x $array_bottom MX
    }
}

# Soft blockages over the channels between tiles. Global placement keeps the
# strips' logic out of them, since a cell there is reached only over the
# tiles on M7 or along the narrow channel. Legalization and repair may still
# use them for the buffers and cells of paths across the array: with hard
# blockages and no rows in the channels, the request gates' enables, which
# cross the die, missed setup by 84 ps at global route.
proc block_placement {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

block_placement $array_left [expr {$array_bottom + $tile_height}] $array_right [expr {$array_bottom + $row_pitch}]
for {set column 1} {$column < $tile_columns} {incr column} {
    set x [expr {$array_left + $column * $column_pitch}]
    block_placement [expr {$x - $column_pitch + $tile_width}] $array_bottom $x $array_top
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The j banks go to the west region and the reaction banks to the east
# region, one pair each, flush with the corners of the core so that no thin
# row is left beside them. The macro's pins lie on its west edge, so the
# west banks are mirrored to face the logic.
set srams [instances_of $sram_master]
if {[llength $srams] != 4} {
    error "macros: [llength $srams] instances of $sram_master, expected 4"
}
set sram_north [expr {$core_bottom + floor(($core_height - $sram_height) / $sram_step) * $sram_step}]
set sram_east  [expr {$core_left + floor(($core_width - $sram_width) / $site_width) * $site_width}]

# Pair 0 takes the north corners and pair 1 the south corners.
foreach name $srams {
    if {![regexp {gen_pair\\?\[(\d+)\\?\]\.u_(jbank|react)\.} $name -> pair kind]} {
        error "macros: $name is neither a j bank nor a reaction bank"
    }
    if {$kind eq "jbank"} {
        set x $core_left
        set orientation MY
    } else {
        set x $sram_east
        set orientation R0
    }
    if {$pair == 0} {
        set y $sram_north
    } else {
        set y $core_bottom
    }
    place_fixed $name $x $y $orientation
}
