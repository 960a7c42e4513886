# ============================================================================
# abstract.tcl    LEF and one corner's Liberty view of a level
# ============================================================================

set level   $::env(VIEW_LEVEL)
set views   $::env(VIEW_DIR)
set corner  $::env(VIEW_CORNER)

set_thread_count $::env(THREADS)
file mkdir $views

read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The view would count the clock port's driving cell into every arc, and the
# top drives that port with its own tree, so the view is written from a copy
# of the constraints without the driving cells.
set source [open $::env(VIEW_SDC)]
set kept {}
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        lappend kept $line
    }
}
close $source

set sdc $views/${level}_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept \n]
close $copy

read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed source gives its built tree and its extracted wires, so that the
# view carries the tile's real insertion delay.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One corner is loaded in this session, so every arc of the view is that
# corner's.
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "View: $views/${level}_$corner.lib"

# The layout view does not depend on the corner and is written once.
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "View: $::env(VIEW_LEF)"
}
