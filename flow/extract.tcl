# ============================================================================
# extract.tcl    Parasitics of the routed layout as sign-off reads them
# ============================================================================

# OpenROAD's extraction on the DEF, with the kit's rules, which serve every
# corner. The router's own extraction spreads a wire's capacitance along it
# where this one puts it at the wire's far end, and the stages after routing
# must see the long wires as sign-off does.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so each takes the
# kit's value per cut from its wire settings (kilohms there, ohms here).
set tech   [ord::get_db_tech]
set source [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts   0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "extraction: no cut layer $name in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        puts "Cut layer $name: [expr {$kilohms * 1000.0}] ohm"
        incr cuts
    }
}
close $source
if {$cuts == 0} {
    error "extraction: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Parasitics: $::env(EXTRACT_SPEF)"
