# ============================================================================
# handoff_timing.tcl    Timing session of a final layout, one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's clock gate has a falling arc whose condition turns off its rising
# arc while the gate is held open, as scan_en does in shift, which would leave
# the gated registers without a clock. A copy without that condition is read.
proc read_corner_libraries {libraries work} {
    file mkdir $work
    foreach library $libraries {
        if {![file readable $library]} {
            error "library $library cannot be read"
        }
        if {[string match *.gz $library]} {
            read_liberty $library
            continue
        }
        set stream [open $library]
        set text [read $stream]
        close $stream
        set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
        if {$mended eq $text} {
            read_liberty $library
            continue
        }
        set copy $work/[file tail $library]
        set stream [open $copy w]
        puts -nonewline $stream $mended
        close $stream
        read_liberty $copy
    }
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

# Clocks propagated through the built tree and on-chip variation, as the
# levels are signed off. Loads set by the SDC reach the nets' models only
# when the parasitics are read again.
proc read_final_timing {database spef sdc} {
    foreach file [list $database $spef $sdc] {
        if {![file readable $file]} {
            error "$file cannot be read"
        }
    }
    read_db $database
    read_spef $spef

    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    read_spef $spef
}

# Signal ports other than the clock sources
proc data_ports {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [get_full_name $source] 1
        }
    }
    set ports {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        if {[dict exists $sources [get_full_name $port]]} {
            continue
        }
        lappend ports $port
    }
    return $ports
}
