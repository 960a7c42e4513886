# ============================================================================
# scan.tcl    Scan flop swap and chain stitching by database edits
# ============================================================================

# Kit cell name split into its function and its flavour suffix
proc cell_parts {master} {
    if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> cell flavour]} {
        return [list $cell $flavour]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each plain flip-flop becomes its scan twin of the same drive and flavour,
# under the same name and nets, with its scan enable on the enable port's net.
# The twin has other pins, so a new instance takes the old one's place.
proc swap_scan_flops {} {
    global scan_twins scan_enable
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $scan_enable] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set parts [cell_parts [[$inst getMaster] getName]]
        if {$parts eq "" || ![dict exists $scan_twins [lindex $parts 0]]} {
            continue
        }
        set twin [$db findMaster "[dict get $scan_twins [lindex $parts 0]]_[lindex $parts 1]"]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "Scan: $swapped flip-flops swapped to scan twins"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Scan flops of one chain, ordered by location when placed: down the west
# half in rows that alternate direction, then up the east half, so that a
# chain starts and ends near the centre of the north edge, where its ports are.
proc chain_order {flops by_location} {
    if {!$by_location} {
        return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
    }
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set band   [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    set west {}
    set east {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {([$core yMax] - $y) / $band}]
        if {$x < $centre} {
            lappend west [list $row $x $flop]
        } else {
            lappend east [list $row $x $flop]
        }
    }

    set ordered {}
    foreach half {west east} {
        set rows {}
        foreach entry [set $half] {
            dict lappend rows [lindex $entry 0] $entry
        }
        set row_numbers [lsort -integer [dict keys $rows]]
        if {$half eq "east"} {
            set row_numbers [lreverse $row_numbers]
        }
        set turn 0
        foreach row $row_numbers {
            # Toward the west edge on even turns of the west half
            set entries [lsort -integer -index 1 [dict get $rows $row]]
            if {($half eq "west") == ($turn % 2 == 0)} {
                set entries [lreverse $entries]
            }
            foreach entry $entries {
                lappend ordered [lindex $entry 2]
            }
            incr turn
        }
    }
    return $ordered
}

# True when no signal pin of the instance is on a net
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Chains from each scan input through its flops to its scan output. A buffer
# drives the output port from the last flop, in place of the tie cell that
# synthesis left there.
proc stitch_scan_chains {by_location} {
    global scan_chains
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            lappend flops $inst
        }
    }

    set taken {}
    foreach chain $scan_chains {
        lassign $chain input output pattern
        set members {}
        foreach flop $flops {
            if {[string match $pattern [$flop getName]] && ![dict exists $taken [$flop getName]]} {
                lappend members $flop
                dict set taken [$flop getName] 1
            }
        }
        set members [chain_order $members $by_location]

        set previous [[$block findBTerm $input] getNet]
        foreach flop $members {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                [$flop findITerm QN] connect $previous
            }
        }

        # Output port: its own buffer from the last flop, in place of what
        # drives it now
        set port_net [[$block findBTerm $output] getNet]
        set name "${output}_scan_buffer"
        set driver [$block findInst $name]
        if {$driver eq "NULL"} {
            set driver [odb::dbInst_create $block $buffer $name]
        }
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] ne $driver} {
                set old [$iterm getInst]
                $iterm disconnect
                if {[string match "TIE*" [[$old getMaster] getName]] && [unused $old]} {
                    odb::dbInst_destroy $old
                }
            }
        }
        set out [$driver findITerm Y]
        if {[$out getNet] ne $port_net} {
            $out connect $port_net
        }
        set in [$driver findITerm A]
        if {[$in getNet] ne "NULL"} {
            $in disconnect
        }
        $in connect $previous
        if {$by_location} {
            set last [lindex $members end]
            $driver setLocation {*}[$last getLocation]
            $driver setPlacementStatus PLACED
        }
        puts "Scan: chain $input to $output through [llength $members] flops"
    }
    if {[dict size $taken] != [llength $flops]} {
        error "scan: [expr {[llength $flops] - [dict size $taken]}] scan flops are on no chain"
    }
}
