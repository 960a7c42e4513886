# ============================================================================
# pins.tcl    Force engine top: ports on the edges of their interfaces
# ============================================================================

# Particle memory and the core clock enter on the west edge between the j
# banks, the force stream leaves on the east edge between the reaction
# banks, the register interface enters on the north edge above the register
# file, and scan sits on the south edge.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set middle     [expr {$die_height / 2}]

# Tracks of the pin layers: M4 across the west and east edges, M5 across the
# north and south edges. A pin is the shortest that meets the least area.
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
        if {![llength $bits]} {
            error "pins: no port $field"
        }
        foreach pair [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $pair 1]
        }
    }
    return $ordered
}

# Ports spread evenly over [from, to] along an edge, on the edge's tracks
proc spread {edge ports from to} {
    global pin_layer side_pin_layer die_width die_height track_pitch track_offset pin_width pin_length
    set count [llength $ports]
    set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            west  {place_pin -pin_name $port -layer $side_pin_layer -location [list [expr {$pin_length / 2}] $along] -pin_size [list $pin_length $pin_width]}
            east  {place_pin -pin_name $port -layer $side_pin_layer -location [list [expr {$die_width - $pin_length / 2}] $along] -pin_size [list $pin_length $pin_width]}
            north {place_pin -pin_name $port -layer $pin_layer -location [list $along [expr {$die_height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length]}
            south {place_pin -pin_name $port -layer $pin_layer -location [list $along [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]}
        }
        incr index
    }
}

# ----------------------------------------------------------------------------
# West: particle memory, core clock and reset
# ----------------------------------------------------------------------------

# Requests north of the clock, the particle stream south of it
set requests  [ports_in_order {creq_valid creq_ready creq_data}]
set particles [ports_in_order {part_valid part_ready part_last part_data}]
spread west {rst_n clk} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread west $requests   [expr {$middle + 2.0}] [expr {$middle + 26.0}]
spread west $particles  [expr {$middle - 2.0}] [expr {$middle - 40.0}]

# ----------------------------------------------------------------------------
# East: force stream
# ----------------------------------------------------------------------------

set forces [ports_in_order {force_valid force_ready force_last force_data}]
spread east $forces [expr {$middle + 20.0}] [expr {$middle - 20.0}]

# ----------------------------------------------------------------------------
# North: register interface, fabric clock and reset
# ----------------------------------------------------------------------------

# Above the west end of the north strip, where the register file lies
set registers [ports_in_order {
    aresetn aclk irq
    s_axi_awvalid s_axi_awready s_axi_awaddr
    s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
    s_axi_bvalid s_axi_bready s_axi_bresp
    s_axi_arvalid s_axi_arready s_axi_araddr
    s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
}]
set register_from [expr {$array_left}]
spread north $registers $register_from [expr {$register_from + 60.0}]

# ----------------------------------------------------------------------------
# South: scan
# ----------------------------------------------------------------------------

# The inputs, the enable and the fabric chain's output at the west end, where
# chains 2 and 3 enter the first tile of each row and the fabric chain runs
# up to the register file. The outputs of the core chains at the east end,
# where they leave the last tiles.
set scan_inputs  [concat [ports_in_order {scan_in}] scan_en {scan_out[0]}]
set scan_outputs {scan_out[1] scan_out[2] scan_out[3]}
spread south $scan_inputs  $array_left [expr {$array_left + 6.0}]
spread south $scan_outputs [expr {$array_right - 3.0}] $array_right

# Every port placed once
set placed [concat $requests $particles {rst_n clk} $forces $registers $scan_inputs $scan_outputs]
if {[llength $placed] != [llength [lsort -unique $placed]] || [llength $placed] != [llength [$block getBTerms]]} {
    error "pins: [llength $placed] of [llength [$block getBTerms]] ports placed"
}
