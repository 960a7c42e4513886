# ============================================================================
# pins.tcl    Pair-force tile: every signal pin on the north edge
# ============================================================================

# The broadcast trunk of the top arrives from the west and the reduction chain
# leaves to the east, both in the strip north of the tile. The bc_ pins are
# spread over the west half in the order of the broadcast fields and bits,
# res_ over the east half, and the clock sits at the centre of the edge with
# reset and scan beside it.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set centre     [expr {$die_width / 2}]

# Pin layer tracks, and the shortest pin that meets the layer's least area
set track_pitch  0.048
set track_offset 0.012
set pin_width    0.024
set pin_length   0.084

# Ports of each field in bit order, fields in the order given
proc ports_in_order {fields} {
    set ordered {}
    foreach field $fields {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $field} {
                lappend bits [list 0 $name]
            } elseif {[string first "$field\[" $name] == 0} {
                lappend bits [list [string range $name [string length $field]+1 end-1] $name]
            }
        }
        foreach pair [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $pair 1]
        }
    }
    return $ordered
}

# Ports spread evenly over [from, to] on the north edge
proc spread_north {ports from to} {
    global pin_layer die_height track_pitch track_offset pin_width pin_length
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set x [expr {$from + $index * $step}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        set y [expr {$die_height - $pin_length / 2}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_length]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Broadcast, west half
# ----------------------------------------------------------------------------

set broadcast [ports_in_order {bc_kind bc_sel bc_slot bc_first bc_last bc_noreact bc_data}]
spread_north $broadcast [expr {$core_margin + 1.0}] [expr {$centre - 3.0}]

# ----------------------------------------------------------------------------
# Clock, reset and scan, centre
# ----------------------------------------------------------------------------

spread_north {scan_in scan_en clk rst_n scan_out} [expr {$centre - 1.92}] [expr {$centre + 1.92}]

# ----------------------------------------------------------------------------
# Result, east half
# ----------------------------------------------------------------------------

set result [ports_in_order {res_kind res_data}]
spread_north $result [expr {$centre + 3.0}] [expr {$die_width - $core_margin - 1.0}]

# Every port placed once
set placed [concat $broadcast {scan_in scan_en clk rst_n scan_out} $result]
if {[llength $placed] != [llength [$block getBTerms]]} {
    error "pins: [llength $placed] of [llength [$block getBTerms]] ports placed"
}
