# Perceptron-only fallback

set fallback_slots 8

# Router passes
# A violation that the router cannot clear against a held net stays to the
# last pass, so the passes are few and the held net is routed again instead.
set eco_route_iterations 16

# Signal feeds
# Loads within the cluster distance share a buffer, and a load within the
# stub distance of the signal's net is wired to it directly.
set feed_cluster_um 40
set feed_stub_um 15

# The QN net of a register, by its RTL name
proc register_complement {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "fallback: [llength $found] registers named $name"
    }
    set iterm [[lindex $found 0] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "fallback: register $name has no QN net"
    }
    return [list [lindex $found 0] [$iterm getNet]]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A net and the copies of it that buffers make
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            lappend nets {*}[buffer_tree [output_net $inst]]
        }
    }
    return $nets
}

# Manhattan distance from a point to the nearest pin of a net
proc net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The pin of a net nearest to a point, as its cell's centre
proc nearest_pin {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        set distance [net_distance $net $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [inst_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The fallback gate of a slot
# It is the one cell that reads both component directions of the slot from
# the select-stage metadata (bits 144+s and 152+s). Its output is the
# complement of the slot's fallback direction, and a single cell reads it.
proc fallback_gate {slot} {
    lassign [register_complement "select_metadata\\\[[expr {144 + $slot}]\\\]"] local_flop local_off
    lassign [register_complement "select_metadata\\\[[expr {152 + $slot}]\\\]"] gshare_flop gshare_off
    set gates {}
    foreach iterm [input_loads $local_off] {
        set inst [$iterm getInst]
        foreach other [input_loads $gshare_off] {
            if {[$other getInst] eq $inst} {
                lappend gates $inst
            }
        }
    }
    set gates [lsort -unique $gates]
    if {[llength $gates] != 1} {
        error "fallback: slot $slot has [llength $gates] cells reading both directions"
    }
    set gate [lindex $gates 0]
    set loads [input_loads [output_net $gate]]
    if {[llength $loads] != 1} {
        error "fallback: the fallback gate of slot $slot has [llength $loads] loads"
    }
    return [list $gate [lindex $loads 0]]
}

# The net ~(perceptron_enable & ~select_sweep) that gates the confidence
proc confidence_gate {} {
    lassign [register_complement perceptron_enable] perceptron_flop perceptron_off
    lassign [register_complement select_sweep] sweep_flop sweep_off
    foreach iterm [input_loads $sweep_off] {
        set inst [$iterm getInst]
        if {![string match NAND2* [[$inst getMaster] getName]]} {
            continue
        }
        foreach other [input_loads $perceptron_off] {
            set inverter [$other getInst]
            if {[string match INV* [[$inverter getMaster] getName]]} {
                foreach input [input_loads [output_net $inverter]] {
                    if {[$input getInst] eq $inst} {
                        return [output_net $inst]
                    }
                }
            }
        }
    }
    error "fallback: no NAND2 of the inverted perceptron enable and the sweep flag"
}

# The D pins of the response direction and confidence flops, whose paths
# start at the sign registers that the change loads, and the fallback inputs
# that the change moves
proc eco_endpoints {} {
    set pins {}
    foreach register {response_taken response_confident} {
        for {set slot 0} {$slot < $::fallback_slots} {incr slot} {
            set flop [lindex [register_complement "$register\\\[$slot\\\]"] 0]
            lappend pins [get_pins [$flop getName]/D]
        }
    }
    return $pins
}

proc eco_throughs {} {
    set pins {}
    for {set slot 0} {$slot < $::fallback_slots} {incr slot} {
        set load [lindex [fallback_gate $slot] 1]
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    return $pins
}

# Feed a signal to input pins across the block
# The sinks are gathered into clusters. A single sink near a pin of the
# signal's buffer tree is wired to that net. Any other cluster gets a spare
# buffer beside that pin, so that the tree's own loads see only a short
# stub, and a far cluster of several sinks a second buffer at its centre
# that drives them.
proc feed {tree sinks name function} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set clusters {}
    set left $sinks
    while {[llength $left]} {
        lassign [inst_center [lindex $left 0 0]] x0 y0
        set near {}
        set rest {}
        foreach sink $left {
            lassign [inst_center [lindex $sink 0]] x y
            if {abs($x - $x0) + abs($y - $y0) <= $::feed_cluster_um * $dbu} {
                lappend near $sink
            } else {
                lappend rest $sink
            }
        }
        lappend clusters $near
        set left $rest
    }
    set index 0
    foreach cluster $clusters {
        lassign [centroid [lmap sink $cluster {lindex $sink 0}]] cx cy
        set net [nearest_net $tree $cx $cy]
        lassign [nearest_pin $net $cx $cy] px py
        set far [expr {abs($px - $cx) + abs($py - $cy) > $::feed_stub_um * $dbu}]
        if {$far || [llength $cluster] > 1} {
            set buffer [take_spare buf $px $py "$function, buffered at its source"]
            set copy [new_net ${name}_$index]
            connect_pin $buffer A $net
            connect_pin $buffer Y $copy
            set net $copy
        }
        if {$far && [llength $cluster] > 1} {
            set buffer [take_spare buf $cx $cy "$function, to its loads"]
            set copy [new_net ${name}_${index}_local]
            connect_pin $buffer A $net
            connect_pin $buffer Y $copy
            set net $copy
        }
        foreach sink $cluster {
            connect_pin {*}$sink $net
        }
        incr index
    }
}

# Build the change
# From release 1.2 a slot that the perceptron is not confident about is
# taken when its sum is at least zero, if the perceptron is the only
# component enabled. The fallback direction of every slot becomes
#   fallback(s) | (alone & ~idle & perceptron_taken[s])
#   alone = perceptron_enable & ~gshare_enable & ~local_enable
#   idle = ~perceptron_enable | select_sweep, the gate of the confidence
# which the slot's mux passes when the perceptron is not confident. With
# alone at 1 both components are off and the old fallback is 0. The
# fallback arrives early, so the new gates stay off the paths that carry
# the confidence and the sign, which limit the select stage.
proc apply_perceptron_fallback {} {
    set block [ord::get_db_block]

    # Take a NAND2 and an AO22 for each slot from the group nearest the load
    # of its fallback gate, so that the old gate keeps driving the wire to
    # that load
    set slot_spares {}
    for {set slot 0} {$slot < $::fallback_slots} {incr slot} {
        lassign [inst_center [[lindex [fallback_gate $slot] 1] getInst]] x y
        dict set slot_spares $slot [take_spare_group {nand2 mux} $x $y \
            [list "slot $slot perceptron sign when alone, inverted" "slot $slot fallback direction, inverted"]]
    }

    # Decode the static enables beside their registers
    lassign [register_complement perceptron_enable] perceptron_flop perceptron_off
    lassign [register_complement gshare_enable] gshare_flop gshare_off
    lassign [register_complement local_enable] local_flop local_off
    lassign [centroid [list $perceptron_flop $gshare_flop $local_flop]] enable_x enable_y
    set either [new_net fallback_gshare_or_local]
    set alone [new_net fallback_perceptron_alone]
    lassign [take_spare_group {nand2 nor2} $enable_x $enable_y {"gshare or local enabled" "perceptron alone enabled"}] nand nor
    connect_pin $nand A $gshare_off
    connect_pin $nand B $local_off
    connect_pin $nand Y $either
    connect_pin $nor A $either
    connect_pin $nor B $perceptron_off
    connect_pin $nor Y $alone

    # Widen each slot's fallback
    # The new fallback is ~fallback & (~(alone & taken) | idle) in the gate's
    # own polarity: a NAND2 and an AO22 whose pairs both take the old output.
    # The sign comes from the slot's buffered copy nearest the NAND2.
    set alone_sinks {}
    set idle_sinks {}
    dict for {slot spares} $slot_spares {
        lassign [fallback_gate $slot] old load
        lassign $spares nand and
        set signs [buffer_tree [$block findNet "u_select.perceptron_taken\\\[$slot\\\]"]]
        if {[llength $signs] > 1} {
            set signs [lrange $signs 1 end]
        }
        feed $signs [list [list $nand B]] fallback_sign_$slot "slot $slot perceptron sign"
        set masked [new_net fallback_masked_$slot]
        set fallback [new_net fallback_direction_$slot]
        lappend alone_sinks [list $nand A]
        lappend idle_sinks [list $and B2]
        connect_pin $nand Y $masked
        connect_pin $and A1 [output_net $old]
        connect_pin $and A2 $masked
        connect_pin $and B1 [output_net $old]
        connect_pin $and Y $fallback
        connect_pin [$load getInst] [[$load getMTerm] getName] $fallback
        puts "fallback: slot $slot [$old getName] now feeds [$and getName], with [$nand getName]"
    }
    feed [list $alone] $alone_sinks fallback_alone "perceptron alone enabled"
    feed [buffer_tree [confidence_gate]] $idle_sinks fallback_idle "perceptron off or sweep"
}
