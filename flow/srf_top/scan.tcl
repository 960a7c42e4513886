# ============================================================================
# scan.tcl    Force engine top: chains by clock domain
# ============================================================================

# The top has one chain for each clock, so its flops are taken by the clock
# port behind their clock pin rather than by name. This file is read after
# the shared scan procedures and takes the place of their stitching.

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "ICG*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "CKINV*" $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops of one chain in vertical bands over their own extent, up the first
# band and down the next, west to east, so that a chain starts and ends at
# the south edge, where its ports are. An even number of bands ends the
# chain on a way down.
proc top_chain_order {flops by_location} {
    if {!$by_location} {
        return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
    }
    set west Inf
    set east -Inf
    foreach flop $flops {
        set x [lindex [$flop getLocation] 0]
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
    }
    set bands [expr {2 * max(1, int(sqrt([llength $flops]) / 8))}]
    set width [expr {max(1.0, double($east - $west + 1) / $bands)}]

    set by_band {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {min($bands - 1, int(($x - $west) / $width))}]
        dict lappend by_band $band [list $y $flop]
    }

    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        if {![dict exists $by_band $band]} {
            continue
        }
        set entries [lsort -integer -index 0 [dict get $by_band $band]]
        if {$band % 2} {
            set entries [lreverse $entries]
        }
        foreach entry $entries {
            lappend ordered [lindex $entry 1]
        }
    }
    return $ordered
}

# Net removed once nothing reads it, with the buffers and tie cells that
# drove only it, back along their inputs
proc drop_unloaded {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            return
        }
        odb::dbNet_destroy $net
        set net "NULL"
        if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set net [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
    }
}

# Chains from each scan input through the flops of its clock to its scan
# output, whose buffer takes the place of the tie cell that synthesis left
# there
proc stitch_scan_chains {by_location} {
    global scan_chains
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]

    set by_clock {}
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        set port [clock_port [$inst findITerm CLK]]
        if {$port eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        dict lappend by_clock $port $inst
        incr count
    }

    set chained 0
    foreach chain $scan_chains {
        lassign $chain input output clock
        if {![dict exists $by_clock $clock]} {
            error "scan: no flops on clock $clock"
        }
        set members [top_chain_order [dict get $by_clock $clock] $by_location]

        # A chain must not end on the first stage of a synchronizer, whose
        # output is not yet settled when the chain is read.
        if {[string match "*first_stage*" [[lindex $members end] getName]]} {
            set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
        }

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

        # Output port: a buffer and a net of its own from the last flop.
        # Placement repair treats an earlier stitching's port buffer as any
        # other buffer of the flop's signal and may hang functional loads on
        # it, or drive the port through buffers of its own, so the port leaves
        # that net and the loads keep their drivers.
        set port [$block findBTerm $output]
        set old_net [$port getNet]
        set net_name [$old_net getName]
        $port disconnect
        $old_net rename "${net_name}_replaced"
        set port_net [odb::dbNet_create $block $net_name]
        $port connect $port_net

        set name "[regsub -all {[^A-Za-z0-9]+} $output _]buffer"
        set base $name
        for {set copy 1} {[$block findInst $name] ne "NULL"} {incr copy} {
            set name "${base}_$copy"
        }
        set driver [odb::dbInst_create $block $buffer $name]
        [$driver findITerm Y] connect $port_net
        [$driver findITerm A] connect $previous
        if {$by_location} {
            $driver setLocation {*}[[lindex $members end] getLocation]
            $driver setPlacementStatus PLACED
        }
        drop_unloaded $old_net
        incr chained [llength $members]
        puts "Scan: chain $input to $output on $clock through [llength $members] flops"
    }
    if {$chained != $count} {
        error "scan: [expr {$count - $chained}] scan flops are on no chain"
    }
}
