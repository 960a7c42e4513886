# ============================================================================
# common.tcl    Libraries, corners and settings shared by the stages
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)

source flow/$level/settings.tcl

set_thread_count $::env(THREADS)

# The layout tool's own settings (tools/). The stages call its procedures
# layout_design_settings and global_route_estimate_rules, so the flow stops
# without it.
if {![info exists ::env(LAYOUT_HOOK)] || ![file readable $::env(LAYOUT_HOOK)]} {
    error "no readable layout hook (LAYOUT_HOOK)"
}
source $::env(LAYOUT_HOOK)

# Slow corner for setup, fast corner for hold
proc read_libraries {} {
    define_corners slow fast
    foreach library $::env(SLOW_LIBS) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIBS) {
        read_liberty -corner fast $library
    }
    set_dont_use $::env(DONT_USE)
    # Settings that the design keeps, once a stage has read its database
    if {[ord::get_db_block] ne "NULL"} {
        layout_design_settings
    }
}

# Constraints and the kit's wire values. A constraint whose object list
# matches nothing stops the stage, since its paths would go unchecked.
proc read_constraints {} {
    with_output_to_variable text {
        read_sdc $::env(SDC)
    }
    puts -nonewline $text
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $text]
    if {$unmatched} {
        error "constraints: $unmatched commands in $::env(SDC) match nothing"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Database of one stage, and a DEF copy where asked
proc save_stage {name {def 0}} {
    write_db $::build/$name.odb
    if {$def} {
        write_def $::build/$name.def
    }
}
