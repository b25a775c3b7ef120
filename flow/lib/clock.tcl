# Clock tree helpers

# Split clock pins into clusters by location
# A cluster is halved across its longer side until it holds at most size pins
# within span in both directions.
proc split_by_location {iterms size span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && max($width, $height) <= $span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set first {}
    set second {}
    foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
        lappend first [lindex $pair 1]
    }
    foreach pair [lrange $keyed $half end] {
        lappend second [lindex $pair 1]
    }
    return [concat [split_by_location $first $size $span] [split_by_location $second $size $span]]
}

# Clone each clock gate by location
# Every clone takes the gate's clock, enable and test enable, and drives one
# cluster of the gate's flops from the middle of that cluster.
proc clone_clock_gates {size span master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $gate} {
                lappend sinks $iterm
            }
        }
        set groups [split_by_location $sinks $size $span]
        set nets [list [[$gate findITerm CLK] getNet] [[$gate findITerm ENA] getNet] [[$gate findITerm SE] getNet]]
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set cell $gate
                $cell swapMaster $master
                set net $output
            } else {
                set cell [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
                foreach pin {CLK ENA SE} net_in $nets {
                    [$cell findITerm $pin] connect $net_in
                }
                set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
                [$cell findITerm GCLK] connect $net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $cell setPlacementStatus PLACED
            incr index
        }
    }
    puts "clock: [llength $gates] clock gates cloned into [expr {[llength $gates] + $clones}], at most $size flops each"
}

# Buffer a clock port at its pin
# The port's driver sees one buffer input, and the buffer drives the wire to
# the root of the tree.
proc buffer_clock_pin {clock master} {
    set box [[lindex [[[ord::get_db_block] findBTerm $clock] getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 1.0}]
    insert_buffer -buffer_cell $master -net $clock -location [list $x $y] \
        -buffer_name clkbuf_pin_$clock -net_name ${clock}_pin
}

# Find the clock port behind a tree buffer through buffers alone
# A buffer behind a clock gate gives an empty string.
proc ungated_source {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
    }
    return ""
}

# Find the tree buffers that clock flops directly, ungated, from a clock port
proc leaf_buffers {clock} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set flops 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops && [ungated_source $inst] eq $clock} {
            lappend leaves $inst
        }
    }
    return $leaves
}

# Find the leaves that arrive near the median leaf
# Arrivals are the slow corner's, on estimated parasitics, at the first flop
# of each leaf. The result is the list of leaf arrivals, the median and the
# leaves within half the margin of it.
proc leaf_arrivals {leaves margin} {
    set arrivals {}
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                lappend arrivals [list [get_property $pin arrival_max_rise] $leaf]
                break
            }
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
    set on_time {}
    foreach pair $arrivals {
        if {abs([lindex $pair 0] - $median) <= $margin / 2.0} {
            lappend on_time [lindex $pair 1]
        }
    }
    return [list $arrivals $median $on_time]
}

# Find the leaf buffer nearest to a point
proc nearest_leaf {leaves x y} {
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    return $nearest
}

# Move flops off early leaves
# The tree builder can leave a few flops on a leaf near the root, well ahead
# of every other leaf. Each flop on a leaf that arrives more than margin ahead
# of the median leaf moves to the nearest leaf near the median.
proc rehang_early_flops {arrivals median on_time margin} {
    set moved 0
    foreach pair $arrivals {
        lassign $pair arrival leaf
        if {$arrival >= $median - $margin} {
            continue
        }
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set target [nearest_leaf $on_time $x $y]
            $iterm disconnect
            $iterm connect [[$target findITerm Y] getNet]
            incr moved
        }
    }
    puts [format "clock: %d flops moved from leaves more than %.0f ps ahead of the median leaf at %.1f ps" $moved $margin $median]
}
