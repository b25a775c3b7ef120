# Splitting of nets whose loads lie near the slew limit
#
# A net whose slew is set by its wire, not by its driver, is not mended by a
# stronger driver. Its loads are divided by place into groups, and each group
# gets a buffer of its own at the group's centre, so that each new wire is
# short. The original driver then drives only the group buffers.

# Load pins within the margin of the limit at any corner
# Each corner is reported on its own, with the design limit tightened by the
# margin, and the pins that any corner lists are returned once. The limit is
# put back afterwards.
proc near_limit_pins {limit_ps margin_pct scenes} {
    set_max_transition [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}] [current_design]
    set pins {}
    foreach scene $scenes {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -digits 1 -scenes $scene
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[string match "*(VIOLATED)*" $line]} {
                dict set pins [lindex $line 0] 1
            }
        }
    }
    set_max_transition $limit_ps [current_design]
    return [dict keys $pins]
}

# Nets that drive the given load pins, by their database names
# Clock nets are left out: the clock tree is frozen.
proc nets_of_pins {pins} {
    set nets {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] $net
    }
    return $nets
}

# Location of a load pin in um
proc load_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Divide loads {iterm x y} into groups of at most size, each time halving a
# group across its longer side
proc bisect_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
        set sorted [lsort -real -index 1 $loads]
    } else {
        set sorted [lsort -real -index 2 $loads]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [bisect_loads [lrange $sorted $half end] $size]]
}

# Split one net: its cell loads into groups of at most size, and at least
# two, each behind a new buffer at the group's centre
# Output ports stay on the original net. Returns the new buffers.
proc split_net {net master prefix size} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [list $iterm] [load_point $iterm]]
        }
    }
    if {[llength $loads] < 2} {
        return {}
    }
    set size [expr {min($size, int(ceil([llength $loads] / 2.0)))}]
    set buffers {}
    foreach group [bisect_loads $loads $size] {
        set name $prefix$::split_count
        incr ::split_count
        set buffer [odb::dbInst_create $::block $master $name]
        set group_net [odb::dbNet_create $::block ${name}_net]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $group_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}
set split_count 0
