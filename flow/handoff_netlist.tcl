# ============================================================================
# handoff_netlist.tcl    Final netlist without physical-only cells
# ============================================================================

read_db $::env(NETLIST_DB)

# Fillers, taps, end caps and antenna diodes have no logic, so simulation
# and equivalence take the netlist without them.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
if {![llength $physical]} {
    error "the database has no physical-only cell"
}

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Netlist: $::env(NETLIST_OUT), without [llength $physical] physical-only cells"
