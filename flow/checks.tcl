# ============================================================================
# checks.tcl    Stage checks: constraints, supplies and macros
# ============================================================================

# Every endpoint timed, every register clocked, every port delayed. An
# asynchronous input bounded by set_max_delay alone has no input delay, and
# the synchronizer stage behind it reads as unconstrained, so the items of
# those two kinds that a max_delay path covers are passed.
proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops
    }
    puts -nonewline $text
    set faults 0
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
            set kind $what
            continue
        }
        set item [string trim $line]
        if {$kind eq "" || $item eq ""} {
            continue
        }
        if {[string match "input port*missing set_input_delay" $kind]} {
            set side -from
            set object [get_ports $item]
        } elseif {[string match "unconstrained endpoint*" $kind]} {
            set side -to
            set object [get_pins $item]
        } else {
            incr faults
            continue
        }
        with_output_to_variable path {
            report_checks $side $object -path_delay max
        }
        if {![string match "*max_delay*" $path]} {
            puts "  $item: no bound"
            incr faults
        }
    }
    if {$faults} {
        error "constraints: check_setup reports $faults unconstrained items"
    }
    puts "Check: every endpoint is constrained"
}

# Every supply pin of every instance on a supply net of its kind, and each
# supply net one connected grid. Cells join the rails only once they stand
# in rows, so before that the grid is checked alone.
proc check_supplies {legal} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$open < 10} {
                    puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins unconnected"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {$legal} {
                check_power_grid -net [$net getName]
            } else {
                check_power_grid -net [$net getName] -floorplanning
            }
        }
    }
    puts "Check: every supply pin is connected"
}

# Each macro placed and fixed inside the core, on the manufacturing grid, in
# an allowed orientation and clear of the others
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box  [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$macro getOrient] ni $orientations} {
            lappend faults "$name has orientation [$macro getOrient]"
        }
        foreach other $macros {
            if {$other ne $macro && [[$box getBox] overlaps [[$other getBBox] getBox]]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "Check: [llength $macros] macros legal"
}
