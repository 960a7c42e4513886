# ============================================================================
# flat_timing.tcl    Flat timing of the top with every tile
# ============================================================================

set top_dir  $::env(FLAT_TOP_DIR)
set tile_dir $::env(FLAT_TILE_DIR)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set reports  $::env(FLAT_REPORTS)
set label    "flat timing $mode $corner"

proc fail {text} {
    puts "FAIL $::label: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Netlists and parasitics of a whole sign-off run of each level
set inputs [list $top_dir/layout/final.v $tile_dir/layout/final.v \
    $top_dir/parasitics/$corner.spef $tile_dir/parasitics/$corner.spef {*}$::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
set missing {}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "[llength $missing] inputs missing, such as [lindex $missing 0]"
}

set_thread_count $::env(THREADS)
file mkdir $reports

# The design tools' settings for a timing session linked from netlists, so
# that the session times gates as sign-off does
if {![info exists ::env(TIMING_HOOK)] || ![file readable $::env(TIMING_HOOK)]} {
    fail "no readable timing hook (TIMING_HOOK)"
}
source $::env(TIMING_HOOK)

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The kit's clock gate has a falling arc whose condition turns off its rising
# arc while the gate is held open, as scan_en does in shift, which would leave
# the gated registers untimed. A copy without that condition is read instead.
foreach library $::env(FLAT_LIBS) {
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
    set copy $reports/[file tail $library]
    set stream [open $copy w]
    puts -nonewline $stream $mended
    close $stream
    read_liberty $copy
}

read_verilog $tile_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design srf_top

set tiles [get_cells -filter "ref_name == srf_tile" *]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] instances of srf_tile, not 8"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Each tile's parasitics under its instance
proc read_all_parasitics {} {
    read_spef $::top_dir/parasitics/$::corner.spef
    foreach tile $::tiles {
        read_spef -path [get_full_name $tile] $::tile_dir/parasitics/$::corner.spef
    }
}

read_all_parasitics

# The top's stand-alone constraints of the mode and corner, whose port budgets
# hold as numbers the mean clock arrival that the top was signed off with.
# The design's SDC would find that mean among every tile's registers too,
# which moves the budgets (13 ps earlier for clk at SS).
foreach file $::env(FLAT_SDC) {
    read_sdc $file
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Loads set by the SDC reach the nets' models only when they are read again.
read_all_parasitics

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew cap fanout} > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

set boundary [get_pins -of_objects $tiles -filter "direction != internal"]
report_checks -path_delay max -through $boundary -group_path_count 10 -digits 1 > $reports/setup_tile_ports.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -digits 1 > $reports/hold_tile_ports.rpt

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "no slack was found (setup '$setup', hold '$hold')"
}

# Every driver must have the parasitics of one of the two runs.
set stream [open $reports/annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the parasitic annotation report cannot be read"
}

# A driver on no net, or on a net with no load (an adder's unused carry, the
# SRAM's unused read bits), has no wire to annotate and times nothing, so it
# is left out. A listed pin that cannot be found counts as missing.
set missing 0
set unconnected 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr missing
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        incr unconnected
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
        incr unconnected
    } else {
        incr missing
    }
}
if {$missing + $unconnected != $unannotated + $partial} {
    fail "the parasitic annotation report lists [expr {$missing + $unconnected}] drivers, not [expr {$unannotated + $partial}]"
}

set figures [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d tiles, %d drivers without parasitics (%d on no net or no load left out), reports in %s" \
    $setup $setup_tns $hold $hold_tns [llength $tiles] $missing $unconnected $reports]
if {$setup < 0 || $hold < 0 || $missing > 0} {
    fail $figures
}
puts "PASS $label: $figures"
