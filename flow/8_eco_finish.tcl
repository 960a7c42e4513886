# ============================================================================
# 8_eco_finish.tcl    ECO's routed layout: files, parasitics, paths, figures
# ============================================================================

# Reads the patched layout with the routed nets spliced in, writes the ECO
# stage's database, netlist and constraints, extracts the parasitics as
# sign-off does, times the change's paths and the whole level, and holds
# the result to the stage's guard.

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl
source flow/routed.tcl
source flow/$level/vt.tcl
source $::env(ECO_CHANGE)

set start   $::env(ECO_START)
set reports $build/reports/eco_change

# Floors for the paths that the change touches, as the Vt stage keeps them
set setup_floor $vt_setup_margin
set hold_floor  $vt_hold_margin

proc read_lines {path} {
    return [split [string trim [read [open $path]]] "\n"]
}

# ----------------------------------------------------------------------------
# Routed layout, files and the parasitics that sign-off extracts
# ----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build/8_eco_spliced.def
read_libraries
read_tree_constraints

proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    report_parasitic_annotation
}

save_stage 8_eco 1
write_verilog $build/8_eco.v
write_sdc $build/8_eco.sdc
set ::env(EXTRACT_DEF)  $build/8_eco.def
set ::env(EXTRACT_SPEF) $build/8_eco.spef
exec openroad -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
read_parasitics $build/8_eco.spef

# ----------------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF through every used spare's output and at every
# moved pin, both corners in one session
set change_pins {}
foreach name [read_lines $reports/change_pins.txt] {
    lappend change_pins [get_pins [string map {\\ {} [ \\[ ] \\]} $name]]
}

proc change_slack {side corner} {
    global change_pins
    set worst 1e9
    foreach pin $change_pins {
        foreach path [find_timing_paths -path_delay $side -corner $corner -through $pin] {
            set worst [expr {min($worst, [get_property $path slack] * 1.0)}]
        }
    }
    return $worst
}

set used [read_lines $reports/spares_used.txt]
proc change_limits {} {
    global used
    set over {}
    foreach pin [limit_violators] {
        foreach name $used {
            if {[string first "$name/" $pin] == 0} {
                lappend over $pin
            }
        }
    }
    return $over
}

set change_setup [change_slack max slow]
set change_hold  [change_slack min fast]
set change_over  [change_limits]
puts [format "ECO: paths of the change, setup SS %.2f ps, hold FF %.2f ps (both corners), %d pins over a limit" \
    $change_setup $change_hold [llength $change_over]]

# ----------------------------------------------------------------------------
# Figures and guard
# ----------------------------------------------------------------------------

proc figures {db spef tag} {
    global reports
    set endpoints [hold_one_corner $db $spef $reports/hold_ff_$tag.tsv 2000]
    dict set result setup_ss [worst_slack -max -corner slow]
    dict set result hold_ff  [lindex $endpoints 0 1]
    dict set result limits   [llength [limit_violators]]
    dict set result route    [route_violations $reports/route_drc_$tag.rpt]
    return $result
}

proc figures_line {label result} {
    return [format "%-7s setup SS %8.2f ps, hold FF one corner %8.2f ps, %d pins over a limit, %d router violations" \
        $label [dict get $result setup_ss] [dict get $result hold_ff] [dict get $result limits] [dict get $result route]]
}

lassign [lindex [read_lines $reports/before.txt] 0] before counts used_count touched_count rerouted_count longest
lassign $counts cells_added cells_removed cells_resized cells_moved
set after [figures $build/8_eco.odb $build/8_eco.spef after]
puts [figures_line after $after]

set stream [open $reports/eco.rpt w]
puts $stream "Metal-only ECO of $level on [file tail $start].odb"
puts $stream [figures_line before $before]
puts $stream [figures_line after $after]
puts $stream [format "paths of the change: setup SS %.2f ps, hold FF %.2f ps (both corners), %d pins over a limit" \
    $change_setup $change_hold [llength $change_over]]
puts $stream [format "%-24s %6d" "cells added" $cells_added]
puts $stream [format "%-24s %6d" "cells removed" $cells_removed]
puts $stream [format "%-24s %6d" "cells resized" $cells_resized]
puts $stream [format "%-24s %6d" "cells moved" $cells_moved]
puts $stream [format "%-24s %6d" "spares used" $used_count]
puts $stream [format "%-24s %6d" "nets routed" $touched_count]
puts $stream [format "%-24s %6d" "of them laid anew" $rerouted_count]
puts $stream [format "%-24s %6s" "farthest pin (um)" $longest]
puts $stream "top routing layer of the change: $eco_top_layer"
puts $stream ""
puts $stream "Spares used: signal, function, spare, cell"
foreach line [read_lines $reports/mapping.txt] {
    puts $stream $line
}
puts $stream ""
puts $stream "Nets routed"
foreach name [read_lines $reports/touched.txt] {
    puts $stream "  $name"
}
close $stream
puts [read [open $reports/eco.rpt]]

set failures [eco_guard_failures $before $after]
set far [read_lines $reports/far.txt]
if {[llength $far]} {
    lappend failures "[llength $far] pins beyond the spare reach of $spare_reach um: [join [lrange $far 0 4] {, }]"
}
if {$change_setup < $setup_floor || $change_hold < $hold_floor || [llength $change_over]} {
    lappend failures "a path of the change misses its floor: setup $change_setup ps (floor $setup_floor), hold $change_hold ps (floor $hold_floor), [llength $change_over] pins over a limit"
}
if {[llength $failures]} {
    error "ECO: [join $failures {, }]"
}
report_stage $reports
