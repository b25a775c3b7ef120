# Metal-only ECO helpers

# Spare cells by type, with the used ones recorded
set ::eco_used_spares {}

proc spare_type {inst} {
    if {[regexp "^${::spare_prefix}_\\d+_(\\w+)\$" [$inst getName] -> type]} {
        return $type
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_free {inst} {
    if {[dict exists $::eco_used_spares [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Take the free spare of a type nearest to a point (database units)
proc take_spare {type x y function} {
    set best ""
    foreach inst [spare_instances] {
        if {[spare_type $inst] ne $type || ![spare_is_free $inst]} {
            continue
        }
        lassign [inst_center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal_eco: no free spare of type $type"
    }
    use_spare $best $function
    return $best
}

# Release a spare for the change
# The spare and its tie net are dont_touch, which stops every connection
# change, so both are released here and the spare is held again at the end.
# Inputs that the change does not use stay on the tie net.
proc use_spare {inst function} {
    dict set ::eco_used_spares [$inst getName] $function
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}

# Take spares of several types from the one group nearest to a point
proc take_spare_group {types x y functions} {
    set groups {}
    foreach inst [spare_instances] {
        if {[regexp "^${::spare_prefix}_(\\d+)_(\\w+)\$" [$inst getName] -> group type] && [spare_is_free $inst]} {
            dict set groups $group $type $inst
        }
    }
    set best ""
    dict for {group members} $groups {
        if {[llength [lmap type $types {expr {[dict exists $members $type] ? 1 : [continue]}}]] != [llength $types]} {
            continue
        }
        lassign [inst_center [dict get $members [lindex $types 0]]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $members
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal_eco: no group with free spares of types $types"
    }
    set taken {}
    foreach type $types function $functions {
        set inst [dict get $best $type]
        use_spare $inst $function
        lappend taken $inst
    }
    return $taken
}

proc hold_used_spares {} {
    set block [ord::get_db_block]
    foreach name [dict keys $::eco_used_spares] {
        [$block findInst $name] setDoNotTouch 1
    }
    foreach inst [spare_instances] {
        if {[spare_type $inst] eq "tie"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
}

proc write_used_spares {file} {
    set handle [open $file w]
    puts $handle "# spare function"
    foreach name [lsort [dict keys $::eco_used_spares]] {
        puts $handle "$name [dict get $::eco_used_spares $name]"
    }
    close $handle
}

# Nets whose pins change, to be routed again
set ::eco_changed_nets {}

proc changed_net {net} {
    dict set ::eco_changed_nets [$net getName] 1
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        changed_net $old
        $iterm disconnect
    }
    $iterm connect $net
    changed_net $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "metal_eco: net $name exists"
    }
    changed_net $net
    return $net
}

# The driving instance of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Remove the wires of the changed nets
proc destroy_changed_wires {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys $::eco_changed_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Units of a SPEF header, in farads and ohms
proc spef_units {file} {
    set scale {F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3}
    set units {}
    set handle [open $file]
    while {[gets $handle line] >= 0 && [llength $units] < 4} {
        if {[regexp {^\*(C|R)_UNIT (\S+) (\S+)} $line -> kind value unit]} {
            dict set units $kind [expr {$value * [dict get $scale $unit]}]
        }
    }
    close $handle
    return $units
}

# Merge the released SPEF with the estimates of the changed nets
# Every net but the changed ones keeps its extracted parasitics, and the
# changed nets take their D_NET sections from the estimate, whose units are
# converted to the released file's.
proc merge_spef {released estimated output} {
    set wanted {}
    foreach name [dict keys $::eco_changed_nets] {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set from [spef_units $estimated]
    set to [spef_units $released]
    set cap_scale [expr {[dict get $from C] / [dict get $to C]}]
    set res_scale [expr {[dict get $from R] / [dict get $to R]}]

    set sections {}
    set keep 0
    set handle [open $estimated]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
            set keep [dict exists $wanted [string map {\\ {}} $name]]
            set part ""
            if {$keep} {
                lappend sections "*D_NET $name [expr {$total * $cap_scale}]"
            }
            continue
        }
        if {!$keep} {
            continue
        }
        if {$line in {*CONN *CAP *RES *END}} {
            set part $line
            lappend sections $line
        } elseif {$part in {*CAP *RES} && [regexp {^(\d+ .*\s)(\S+)$} $line -> head value]} {
            set scale [expr {$part eq "*CAP" ? $cap_scale : $res_scale}]
            lappend sections "$head[expr {$value * $scale}]"
        } else {
            lappend sections $line
        }
        if {$line eq "*END"} {
            set keep 0
        }
    }
    close $handle

    set in [open $released]
    set out [open $output w]
    set index {}
    set skip 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
            if {[dict exists $wanted [string map {\\ {}} $name]]} {
                dict set index *$number 1
            }
        } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set skip [dict exists $index $key]
        }
        if {!$skip} {
            puts $out $line
        }
        if {$skip && $line eq "*END"} {
            set skip 0
        }
    }
    puts $out [join $sections \n]
    close $in
    close $out
    return [llength [lsearch -all $sections {\*D_NET *}]]
}

# Shapes of a routed net: rectangles with their layer, and vias at their origin
proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set points 0
    set virtual 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set virtual [expr {$op == $odb::dbWireDecoder_VWIRE}]
                set points [expr {$op == $odb::dbWireDecoder_PATH ? 0 : 1}]
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {[incr points] > 1 && !$virtual} {
                    set shape [$wire getShape [$decoder getJunctionId]]
                    lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            6 - 7 {
                if {$op == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                lappend shapes [list via $via {*}$point]
                set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
                incr points
            }
            8 {
                # A patch is stored as four offsets from the last point
                set id [$decoder getJunctionId]
                lassign $point x y
                set offsets {}
                foreach step {0 1 2 3} {
                    lappend offsets [$wire getData [expr {$id + $step}]]
                }
                lassign $offsets dx1 dy1 dx2 dy2
                lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    return $shapes
}

# Turn every routed net but the changed ones into a special net of the same
# shapes, so that the router treats them as fixed obstacles
proc hold_unchanged_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $::eco_changed_nets [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "rect"} {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            } else {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr count
    }
    return $count
}

# Write the wires of every routed signal net as a list of wire operations
proc dump_wires {file} {
    set lines {}
    set vias {}
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        lappend lines "net [$net getName]"
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set id [$decoder getJunctionId]
            switch $op {
                0 {
                    lappend lines "path [[$decoder getLayer] getName] [$decoder getWireType]"
                    set last_path [expr {[llength $lines] - 1}]
                }
                1 - 2 - 3 {
                    error "metal_eco: [$net getName] has a junction, short or virtual wire, which the copy does not handle"
                }
                4 { lappend lines "point [lrange [$decoder getPoint] 0 1] $id" }
                5 { lappend lines "point [$decoder getPoint_ext] $id" }
                6 {
                    set via [$decoder getVia]
                    dict set vias [$via getName] $via
                    lappend lines "via [$via getName] $id"
                }
                7 { lappend lines "techvia [[$decoder getTechVia] getName] $id" }
                8 {
                    set offsets {}
                    foreach step {0 1 2 3} {
                        lappend offsets [$wire getData [expr {$id + $step}]]
                    }
                    lappend lines "rect $offsets"
                }
                11 { lset lines $last_path "[lindex $lines $last_path] rule" }
            }
        }
        lappend lines end
        incr count
    }

    # Write the block vias first, since the router may have made new ones
    set handle [open $file w]
    dict for {name via} $vias {
        puts $handle "define $name"
        foreach box [$via getBoxes] {
            puts $handle "box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    puts $handle [join $lines \n]
    close $handle
    return $count
}

# Rebuild wires from such a list
proc load_wires {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
        set words [split $line]
        switch [lindex $words 0] {
            define {
                set defined [$block findVia [lindex $words 1]]
                set new_via ""
                if {$defined eq "NULL"} {
                    set new_via [odb::dbVia_create $block [lindex $words 1]]
                }
            }
            box {
                if {$new_via ne ""} {
                    odb::dbBox_create $new_via [$tech findLayer [lindex $words 1]] {*}[lrange $words 2 5]
                }
            }
            net {
                set net [$block findNet [lindex $words 1]]
                if {$net eq "NULL" || ![dict exists $::eco_changed_nets [lindex $words 1]]} {
                    error "metal_eco: routed net [lindex $words 1] is not one of the changed nets"
                }
                set encoder [odb::dbWireEncoder]
                $encoder begin [odb::dbWire_create $net]
            }
            path {
                set layer [$tech findLayer [lindex $words 1]]
                if {[lindex $words 3] eq "rule"} {
                    $encoder newPath $layer [lindex $words 2] [[$net getNonDefaultRule] getLayerRule $layer]
                } else {
                    $encoder newPath $layer [lindex $words 2]
                }
            }
            point {
                if {[llength $words] == 5} {
                    $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]
                } else {
                    $encoder addPoint [lindex $words 1] [lindex $words 2]
                }
            }
            techvia {
                set via [$tech findVia [lindex $words 1]]
                if {$via eq "NULL"} {
                    error "metal_eco: no technology via [lindex $words 1]"
                }
                $encoder addTechVia $via
            }
            via {
                set via [$block findVia [lindex $words 1]]
                if {$via eq "NULL"} {
                    error "metal_eco: no via [lindex $words 1] in the block"
                }
                $encoder addVia $via
            }
            rect {
                $encoder addRect {*}[lrange $words 1 4]
            }
            end {
                $encoder end
                incr count
            }
            default {
                error "metal_eco: unread wire line: $line"
            }
        }
    }
    close $handle
    return $count
}

# Setup slack at slow and hold slack at fast of each changed endpoint, and
# of the worst path through each moved input pin, and the count that miss
proc report_endpoints {ends throughs stage} {
    set handle [open [report_file $stage endpoints] w]
    set short 0
    foreach kind {to through} pins [list $ends $throughs] {
        foreach pin $pins {
            set setup [get_property [find_timing_paths -$kind $pin -path_delay max -scenes slow] slack]
            set hold [get_property [find_timing_paths -$kind $pin -path_delay min -scenes fast] slack]
            set line [format "%-7s %s setup %.1f ps at slow, hold %.1f ps at fast" $kind [get_full_name $pin] $setup $hold]
            puts $handle $line
            puts "endpoints: $stage $line"
            if {$setup < 0 || $hold < 0} {
                incr short
            }
        }
    }
    close $handle
    return $short
}

# Pins by name, one a line
proc write_pins {pins file} {
    set handle [open $file w]
    puts $handle [join [lmap pin $pins {get_full_name $pin}] \n]
    close $handle
}

proc read_pins {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return [lmap name $names {get_pins $name}]
}

# Nets to route again beside the change, one a line
proc add_changed_nets {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    foreach name [split [string trim [read $handle]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "metal_eco: $name is no routed net"
        }
        changed_net $net
    }
    close $handle
}

# Nets of each violation in a router's or checker's report
proc violation_nets {report} {
    set handle [open $report]
    set violations {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            lappend violations [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
        }
    }
    close $handle
    return $violations
}

# Unchanged signal nets in violation with a changed net, and the count of
# violations among changed nets alone
proc held_conflicts {report} {
    set block [ord::get_db_block]
    set held {}
    set own 0
    foreach nets [violation_nets $report] {
        set changed [lmap name $nets {expr {[dict exists $::eco_changed_nets $name] ? $name : [continue]}}]
        if {![llength $changed]} {
            continue
        }
        set others 0
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![dict exists $::eco_changed_nets $name] && [$net getSigType] ni {POWER GROUND}} {
                dict set held $name 1
                incr others
            }
        }
        if {!$others} {
            incr own
        }
    }
    return [list [dict keys $held] $own]
}

# Hand the held nets in conflict back to the edit, or stop
proc hand_back_conflicts {report folder stage} {
    lassign [held_conflicts $report] held own
    if {$own} {
        error "$stage: $own violations among the changed nets alone in $report"
    }
    if {[llength $held]} {
        set handle [open $folder/eco_conflicts.txt w]
        puts $handle [join $held \n]
        close $handle
        error "$stage: violations against [llength $held] held nets: [join $held {, }]"
    }
}

# Pins over the slew or capacitance limit
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
