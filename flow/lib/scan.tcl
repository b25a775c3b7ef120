# Scan chain stitching

# Find the clock port behind a clock pin
# The trace passes clock gates and buffers, and returns the port name, or an
# empty string where the clock comes from anything else.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc instance_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc instance_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
    return [expr {[instance_x $a] - [instance_x $b]}]
}

proc by_y {a b} {
    return [expr {[instance_y $a] - [instance_y $b]}]
}

# Order one strip of flops as a loop from its south end
# The west half of the strip is taken northward and the east half southward,
# so the chain starts and ends at the south edge, near the scan pins.
proc order_strip {flops} {
    set flops [lsort -command by_x $flops]
    set half [expr {[llength $flops] / 2}]
    set north [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
    set south [lsort -decreasing -command by_y [lrange $flops $half end]]
    return [concat $north $south]
}

# Split flops into strips of equal count, west to east
proc split_strips {flops count} {
    set flops [lsort -command by_x $flops]
    set strips {}
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        lappend strips [lrange $flops $first $last]
    }
    return $strips
}

# Place a port buffer at its pin
proc place_at_pin {inst bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Free every scan input ahead of global placement
# The scan stage ties SI to the flop's own QN, but stitching joins it to a
# neighbour's. A buffer that timing-driven placement puts in front of such an
# SI would be left with no load once the chains are stitched.
proc free_scan_inputs {} {
    set freed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
            incr freed
        }
    }
    puts "scan: $freed scan inputs freed until the chains are stitched"
}

# Stitch the scan chains by location
# Chains 0 to 6 take the core_clk flops in seven strips from west to east, and
# chain 7 the ring_clk flops. SDFH has QN only, so each flop passes its
# inverted state to the next one.
proc stitch_scan_chains {chain_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set buffer_master [$db findMaster $::scan_port_buffer]

    # Sort the scan flops by clock
    set core_flops {}
    set ring_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock eq "core_clk"} {
            lappend core_flops $inst
        } elseif {$clock eq "ring_clk"} {
            lappend ring_flops $inst
        } else {
            error "scan: [$inst getName] has no clock from core_clk or ring_clk"
        }
    }

    set chains [split_strips $core_flops $::scan_core_chains]
    lappend chains $ring_flops
    set report [open $chain_file w]
    set index 0
    foreach flops $chains {
        set clock [expr {$index < $::scan_core_chains ? "core_clk" : "ring_clk"}]
        set order [order_strip $flops]

        # End the chain on a flop with a reset
        # A scan output is a plain output in functional mode, so its last flop
        # must be known from the reset on. That flop is the one with a
        # synchronous reset (Yosys names it \$_SDFF*) latest in the order,
        # which is never a synchronizer's first stage.
        set last ""
        for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
            if {[string match {*$_SDFF*} [[lindex $order $position] getName]]} {
                set last [lindex $order $position]
                break
            }
        }
        if {$last eq ""} {
            error "scan: chain $index has no flop with a reset to end on"
        }
        set order [concat [lreplace $order $position $position] [list $last]]

        # Drive the first scan input from a buffer at the scan_in pin
        set input_port [$block findBTerm "scan_in\[$index\]"]
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
        [$buffer findITerm A] connect [$input_port getNet]
        set net [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm Y] connect $net
        place_at_pin $buffer $input_port

        # Join each flop's scan input to the output before it
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # Drive scan_out from a buffer at its pin in place of the tie cell
        set output_port [$block findBTerm "scan_out\[$index\]"]
        set output_net [$output_port getNet]
        foreach iterm [$output_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output_net
        place_at_pin $buffer $output_port

        puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
        puts "scan: chain $index on $clock, [llength $order] flops, from scan_in\[$index\] to scan_out\[$index\]"
        incr index
    }
    close $report

    # Check that every scan flop is on a chain
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set scan_net [[$inst findITerm SI] getNet]
            if {$scan_net eq "NULL" || $scan_net eq [[$inst findITerm QN] getNet]} {
                error "scan: [$inst getName] is on no chain"
            }
        }
    }
}
