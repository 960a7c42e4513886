# ============================================================================
# handoff_sdc.tcl    Stand-alone constraints of one mode and corner
# ============================================================================

source flow/handoff_timing.tcl

set design_sdc $::env(HANDOFF_DESIGN_SDC)
set corner     $::env(HANDOFF_CORNER)
set mode       $::env(HANDOFF_MODE)
set output     $::env(HANDOFF_SDC)
set clocks_out $::env(HANDOFF_CLOCKS)

set_thread_count $::env(THREADS)
read_corner_libraries $::env(HANDOFF_LIBS) $::env(HANDOFF_WORK)
read_final_timing $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $design_sdc

# ----------------------------------------------------------------------------
# Design constraints as text
# ----------------------------------------------------------------------------

# Continued lines are joined, so that each command is one line.
set stream [open $design_sdc]
set text [read $stream]
close $stream
set lines [split [regsub -all {\\\n\s*} $text { }] \n]

# Budget clocks: the variables that the SDC sets to a clock's mean arrival
set budget_clocks {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+?)\s*\]\s*$} $line -> variable clock]} {
        dict set budget_clocks $variable $clock
    }
}
if {![dict size $budget_clocks]} {
    error "$design_sdc sets no variable to at_mean_arrival"
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge at a pin, in ps
proc rising_arrival {clock pin} {
    with_output_to_variable text {
        report_arrival -digits 4 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

# Midway latency of each register of the clock, by instance; macros and
# clock gates, which the tree does not balance, are left out.
proc register_latencies {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        lassign [rising_arrival $clock $pin] early late
        dict set found [get_full_name $cell] [expr {($early + $late) / 2.0}]
    }
    return $found
}

# Registers that a data port reaches or is reached from. Scan enable goes to
# every scan flop and is left out.
proc port_registers {latencies} {
    set found {}
    foreach port [data_ports] {
        set name [get_full_name $port]
        if {$name eq "scan_en"} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $latencies $cell]} {
                dict set found $cell [dict get $latencies $cell]
            }
        }
    }
    return $found
}

proc spread {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

file mkdir [file dirname $clocks_out]
set report [open $clocks_out w]
puts $report [join {mode corner clock reference early late mean registers register_min register_mean register_max \
    port_registers port_min port_mean port_max} \t]

set arrival {}
dict for {variable clock} $budget_clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave no reference pin, so the clock tree was not seen"
    }
    set reference [lindex $words $at+1]
    lassign [rising_arrival $clock $reference] early late
    dict set arrival $variable [list $clock $early $late [get_full_name $reference]]

    set latencies [register_latencies $clock]
    set ported [port_registers $latencies]
    if {![dict size $latencies] || ![dict size $ported]} {
        error "$clock reaches [dict size $latencies] registers, [dict size $ported] of them on port paths"
    }
    set row [list $mode $corner $clock [get_full_name $reference] \
        [format %.2f $early] [format %.2f $late] [format %.2f [mean_clock_arrival $clock]]]
    foreach {count least mean most} [concat [spread [dict values $latencies]] [spread [dict values $ported]]] {
        lappend row $count [format %.2f $least] [format %.2f $mean] [format %.2f $most]
    }
    puts $report [join $row \t]
}
close $report

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# An input delay with a reference pin counts from the clock's late arrival
# at that pin for -max and from its early arrival for -min, so against the
# clock's edge at the port it grows by that arrival. An output delay takes
# the other side of the arrival, early for setup and late for hold, less the
# credit for the clock path that the launching register shares with the
# reference register (positive for setup, negative for hold). That credit
# differs between registers, so each output gets the credit of its worst
# path, and ports of equal delay share a line.
proc reconvergence_credit {port side clock} {
    with_output_to_variable text {
        report_checks -to $port -path_delay [string range $side 1 end] -format json
    }
    if {![regexp {"target_clock":\s*"([^"]*)"} $text -> target]} {
        return 0.0
    }
    if {$target ne $clock} {
        error "the worst $side path to [get_full_name $port] is timed by $target, not $clock"
    }
    if {![regexp {"crpr":\s*([-+0-9.eE]+)} $text -> credit]} {
        error "no reconvergence credit in the path to [get_full_name $port]"
    }
    return [expr {$credit * 1e12}]
}

# Port delay options that this script does not turn into numbers
set unresolved {-rise -fall -clock_fall -reference_pin -source_latency_included -network_latency_included}

proc resolve {command variable rest} {
    lassign [dict get $::arrival $variable] clock early late
    foreach option $::unresolved {
        if {[regexp "(^|\\s)$option\\M" $rest]} {
            error "$command with $option cannot be resolved: $rest"
        }
    }
    set sides [regexp -all -inline {\-(?:max|min)\M} $rest]

    # A delay for both sides becomes one line a side.
    if {![llength $sides]} {
        set resolved {}
        foreach side {-max -min} {
            lappend resolved {*}[resolve $command $variable "$side $rest"]
        }
        return $resolved
    }
    if {[llength $sides] != 1} {
        error "$command with both -max and -min: $rest"
    }
    set side [lindex $sides 0]
    if {![regexp "^(.*)$side\\s+(\\S+)\\s+(.*)$" $rest -> before value after]} {
        error "$command $side cannot be parsed: $rest"
    }
    if {![string is double -strict $value]} {
        error "$command $side takes '$value', not a number"
    }
    set options [string trim $before]
    set objects [string trim [regsub {^\-add_delay\s+} $after {}]]
    if {$objects ne [string trim $after]} {
        append options " -add_delay"
    }
    set options [string trim "$options $side"]

    if {$command eq "set_input_delay"} {
        set shift [expr {$side eq "-max" ? $late : $early}]
        return [list "$command -clock $clock $options [format %.2f [expr {$value + $shift}]] $objects"]
    }

    set ports [namespace eval ::design [list subst $objects]]
    set groups {}
    foreach port $ports {
        set credit [reconvergence_credit $port $side $clock]
        set arrival [expr {$side eq "-max" ? $early : $late}]
        set delay [expr {$value - $arrival - $credit}]
        dict lappend groups [format %.2f $delay] [get_full_name $port]
    }
    if {[dict size $groups] == 1} {
        return [list "$command -clock $clock $options [dict keys $groups] $objects"]
    }
    set resolved {}
    foreach delay [lsort -real [dict keys $groups]] {
        set names [bus_patterns [dict get $groups $delay]]
        lappend resolved "$command -clock $clock $options $delay \[get_ports {$names}\]"
    }
    return $resolved
}

# Port names, with each bus that is there whole written as one pattern
proc bus_patterns {names} {
    set buses {}
    foreach name $names {
        if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
            dict lappend buses $bus $name
        }
    }
    set patterns {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
            set whole [lsort [lmap port [get_ports -quiet $bus*] { get_full_name $port }]]
            if {$whole eq [lsort [dict get $buses $bus]]} {
                if {"$bus*" ni $patterns} {
                    lappend patterns "$bus*"
                }
                continue
            }
        }
        lappend patterns $name
    }
    return $patterns
}

# The SDC's own variables, which name the ports of each budget
namespace eval ::design {}

set kept {}
set banner 0
set resolved 0
foreach line $lines {
    set trimmed [string trim $line]

    # Banner: this file's name
    if {!$banner && [regexp {^#\s+(\S+\.sdc)(\s+)(.*)$} $line -> name gap title]} {
        set banner 1
        lappend kept "# [file tail $output]$gap$title, $corner"
        continue
    }

    if {[regexp {^source\s+\S*sdc\.tcl$} $trimmed]} {
        continue
    }

    if {[regexp {^set\s+(\w+)\s+\[\s*at_mean_arrival\s+\S+?\s*\]$} $trimmed -> variable]} {
        lassign [dict get $arrival $variable] clock early late reference
        lappend kept "# Arrival of $clock at the register nearest its mean at $corner,"
        lappend kept [format "# %.1f ps early and %.1f ps late (%s)" $early $late $reference]
        continue
    }

    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $trimmed -> command variable rest]} {
        if {![dict exists $arrival $variable]} {
            error "$command takes \$$variable, which is not a budget clock: $line"
        }
        lappend kept {*}[resolve $command $variable $rest]
        incr resolved
        continue
    }

    if {[regexp {^set\s+(\w+)\s+\[} $trimmed -> name]} {
        namespace eval ::design [list variable $name]
        namespace eval ::design $trimmed
    }

    foreach word {at_mean_arrival mean_clock_arrival} {
        if {[string first $word $line] >= 0 && ![string match #* $trimmed]} {
            error "a use of $word that cannot be resolved: $line"
        }
    }
    foreach variable [dict keys $budget_clocks] {
        if {[regexp "\\\$$variable\\M" $line] && ![string match #* $trimmed]} {
            error "\$$variable is used outside a port delay: $line"
        }
    }
    lappend kept $line
}

# Note below the banner
set note [list \
    "" \
    "# Written by flow/handoff_sdc.tcl from $design_sdc and the final layout" \
    "# at $corner. Port delays count from the clock's edge at the port, with the" \
    "# clock's arrival at the registers of that corner added in. Time the level" \
    "# with propagated clocks and on-chip variation, as it was signed off."]
set banner_end [lsearch -regexp [lrange $kept 1 end] {^# =+$}]
set kept [linsert $kept [expr {$banner_end + 2}] {*}$note]

foreach word {source at_mean_arrival mean_clock_arrival} {
    if {[lsearch -regexp $kept "^\\s*$word\\M"] >= 0} {
        error "the stand-alone SDC would still call $word"
    }
}

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "Stand-alone SDC: $output, $resolved port delays resolved for [join [dict values $budget_clocks] {, }]"
