# ============================================================================
# backend.tcl    Shared steps of the stages after placement
# ============================================================================

# Constraints of a built tree. The port budgets then count from the mean
# clock arrival at the registers, and the SDC's create_clock drops the
# delays of the first reading. The kit's script sets the clock wire to the
# platform's mean, so the tree layer's values follow it.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Setup at the slow corner and hold at the fast one, limits, skew and area,
# into the stage's report folder; the summary goes to the log too.
proc report_stage {reports} {
    file mkdir $reports
    report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
        -fields {slew cap fanout} > $reports/setup_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 \
        -fields {slew cap fanout} > $reports/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

    set summary [open $reports/summary.rpt w]
    foreach {label command} {
        "setup WNS"     {report_worst_slack -max -digits 1}
        "setup TNS"     {report_tns -max -digits 1}
        "hold WNS"      {report_worst_slack -min -digits 1}
        "hold TNS"      {report_tns -min -digits 1}
        "setup at SS"   {report_checks -path_delay max -corner slow -format slack_only -digits 1}
        "hold at FF"    {report_checks -path_delay min -corner fast -format slack_only -digits 1}
        "area"          {report_design_area}
        "skew at SS"    {report_clock_skew -corner slow -digits 1}
        "skew at FF"    {report_clock_skew -hold -corner fast -digits 1}
    } {
        with_output_to_variable text $command
        puts $summary "$label: [string trim $text]"
    }
    close $summary
    report_cell_usage -verbose > $reports/cells.rpt
    puts [read [open $reports/summary.rpt]]
}
