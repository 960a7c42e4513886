# ============================================================================
# view_resets.tcl    Reset checks of the top's timing view
# ============================================================================

set ports  $::env(RESET_PORTS)
set corner $::env(VIEW_CORNER)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Timing session of the view
# ----------------------------------------------------------------------------

# The session that wrote the timing model: routed database, the corner's
# libraries, the copy of the constraints without driving cells, the built
# tree and the extracted wires.
read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The constraints bound the resets with set_max_delay -ignore_clock_latency.
# The model's setup checks subtract the insertion delay of the capturing
# clock, which that bound leaves out, so at the level above they read the
# resets better than the level's own timing by that delay. Each check is
# measured again as the bound counts it. A bound of zero leaves each path's
# slack as minus its delay from the pin plus the register's setup time.
foreach port $ports {
    set_max_delay 0 -ignore_clock_latency -from [get_ports $port]
}

# Clock of each clock port
set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend port_clocks [get_full_name $source] $clock
    }
}

# Delay and setup of the worst path from a reset edge into a clock's
# registers, with the transitions of the reset and clock ports given
proc bound_check {port edge clock_port port_slew clock_slew} {
    set_input_transition $port_slew [get_ports $port]
    set_input_transition $clock_slew [get_ports $clock_port]
    set ends [find_timing_paths -${edge}_from [get_ports $port] -to [dict get $::port_clocks $clock_port] \
        -path_delay max -group_path_count 1]
    if {[llength $ends] != 1} {
        error "[llength $ends] setup paths from $port ($edge) to the registers of $clock_port"
    }
    set end [lindex $ends 0]
    return [expr {[get_property $end arrival] - [get_property $end required]}]
}

# ----------------------------------------------------------------------------
# Timing model as written
# ----------------------------------------------------------------------------

set stream [open $::env(VIEW_MODEL)]
set model [read $stream]
close $stream

# Table templates: variables and indices by name
set templates {}
foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $model] {
    set template {}
    foreach {- key value} [regexp -all -inline {(variable_\d|index_\d)\s*[:\(]\s*"?([^";\)]*)"?\s*\)?\s*;} $body] {
        dict set template $key [string trim $value]
    }
    dict set templates $name $template
}

# End of the group whose opening brace is at the index
proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set at $open} {$at < $length} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {!$depth} {
                    return $at
                }
            }
        }
    }
    error "the group at character $open has no end"
}

# Values of one check table as the model writes them
proc table_text {rows} {
    set lines {}
    foreach row $rows {
        lappend lines "\"[join [lmap value $row { format %.2f $value }] ,]\""
    }
    return "values([join $lines ",\\\n "]);"
}

# ----------------------------------------------------------------------------
# Reset checks measured again
# ----------------------------------------------------------------------------

set report [list [format "%-8s %-6s %-5s %10s %10s %10s %10s" pin clock edge model_min model_max view_min view_max]]
set written 0
foreach port $ports {
    if {![regexp -indices "pin\\(\"?$port\"?\\)\\s*\\\{" $model span]} {
        error "the model has no pin $port"
    }
    set pin_start [lindex $span 0]
    set pin_end [group_end $model [lindex $span 1]]
    set pin_text [string range $model $pin_start $pin_end]

    # Each timing group of the pin: a setup check against a clock port
    set edits {}
    set checks 0
    set offset 0
    while {[regexp -indices -start $offset {timing\s*\(\s*\)\s*\{} $pin_text span]} {
        set group_start [lindex $span 0]
        set group_stop [group_end $pin_text [lindex $span 1]]
        set group [string range $pin_text $group_start $group_stop]
        set offset [expr {$group_stop + 1}]

        if {![regexp {related_pin\s*:\s*"?(\w+)"?\s*;} $group -> clock_port]
            || ![regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type]} {
            error "a timing group of $port has no related pin or type"
        }
        if {$type ne "setup_rising"} {
            error "$port has a $type check against $clock_port, which this step does not rewrite"
        }
        if {![dict exists $port_clocks $clock_port]} {
            error "$port is checked against $clock_port, which no clock of the constraints starts at"
        }

        set tables [regexp -all -indices -inline {(rise|fall)_constraint\((\w+)\)\s*\{\s*(values\([^\)]*\)\s*;)} $group]
        set count [regexp -all {_constraint\s*\(} $group]
        if {!$count || [llength $tables] != 4 * $count} {
            error "the setup check of $port against $clock_port holds tables that this step cannot read"
        }
        foreach {table edge template values} $tables {
            set edge [string range $group {*}$edge]
            set name [string range $group {*}$template]
            if {![dict exists $templates $name]} {
                error "$port $edge against $clock_port takes template $name, which the model does not define"
            }
            set layout [dict get $templates $name]
            if {[dict get $layout variable_1] ne "related_pin_transition"
                || [dict get $layout variable_2] ne "constrained_pin_transition"} {
                error "template $name is not indexed by the clock's and the pin's transition"
            }
            set old [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} \
                [string range $group {*}$values]]

            set rows {}
            foreach clock_slew [split [dict get $layout index_1] ,] {
                set row {}
                foreach port_slew [split [dict get $layout index_2] ,] {
                    lappend row [bound_check $port $edge $clock_port $port_slew $clock_slew]
                }
                lappend rows $row
            }
            set new [concat {*}$rows]
            if {[llength $old] != [llength $new]} {
                error "$port $edge against $clock_port holds [llength $old] values for [llength $new] indices"
            }
            lappend report [format "%-8s %-6s %-5s %10.2f %10.2f %10.2f %10.2f" $port $clock_port $edge \
                [tcl::mathfunc::min {*}$old] [tcl::mathfunc::max {*}$old] \
                [tcl::mathfunc::min {*}$new] [tcl::mathfunc::max {*}$new]]

            lappend edits [list [expr {$group_start + [lindex $values 0]}] [expr {$group_start + [lindex $values 1]}] \
                [table_text $rows]]
            incr checks
        }
    }
    if {!$checks} {
        error "the model has no setup check at $port"
    }

    # Later text first, so that earlier positions stay valid
    foreach edit [lreverse $edits] {
        lassign $edit first last text
        set pin_text [string replace $pin_text $first $last $text]
    }
    set model [string replace $model $pin_start $pin_end $pin_text]
    incr written $checks
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

set note "/* Setup checks of [join $ports {, }]: delay from the pin and setup time,\n   without the clock latency, as the constraints bound them (flow/view_resets.tcl). */"
if {![regexp -indices {library\s*\([^\)]*\)\s*\{\n} $model span]} {
    error "the model has no library group"
}
set model [string replace $model [lindex $span 1] [lindex $span 1] "\n  $note\n"]

file mkdir [file dirname $::env(VIEW_LIB)]
set stream [open $::env(VIEW_LIB) w]
puts -nonewline $stream $model
close $stream
puts [join $report \n]
puts "View: $::env(VIEW_LIB) at $corner, $written reset checks measured again"
