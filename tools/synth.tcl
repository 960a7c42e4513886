# ============================================================================
# synth.tcl    gatesyn script: RTL to kit cells for one level
# ============================================================================

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set reports    $::env(SYNTH_REPORTS)
set stages     $::env(SYNTH_STAGES)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Every threshold flavour at the slow corner; the first file sets the units.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Flip-flops without a scan twin (DFFHQx4, falling edge, asynchronous set and
# clear), latches, scan flops, which the flow swaps in itself, and clock gates
# other than the one that the wrapper instantiates.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources and design rules
# ----------------------------------------------------------------------------

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top -unit_per_file {*}$boxes $sources

if {[llength $::env(SYNTH_RESETS)]} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# Registers keep their names, polarity and copies, so that the netlist pairs
# register by register with the RTL in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy is flat but for the modules named here.
if {[llength $::env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy -ports $::env(SYNTH_KEEP_MODULES)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

link_design
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# The wrapper's clock gates stay as instantiated, also where an enable is
# constant.
set gates [get_cells -quiet -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $reports $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# ----------------------------------------------------------------------------
# Results and reports
# ----------------------------------------------------------------------------

write_netlist $netlist
write_register_record $reports/registers.tsv

report_results           > $reports/results.rpt
report_cell_usage -flat  > $reports/cells.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_checks -path_count 20  > $reports/paths.rpt
report_check_types            > $reports/limits.rpt
report_self_check             > $reports/self_check.rpt
