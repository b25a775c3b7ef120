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

# Write the global routing guides of the changed nets
proc write_guides_of_changed_nets {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    set count 0
    foreach name [lsort [dict keys $::eco_changed_nets]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal_eco: no changed net $name"
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        puts $handle "net $name"
        foreach guide $guides {
            set box [$guide getBox]
            set via_layer [$guide getViaLayer]
            puts $handle [list guide [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
                              [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                              [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        incr count
    }
    close $handle
    return $count
}

# Replace the guides of the changed nets by those of such a file
# A changed net of two pins or more must have guides there.
proc read_guides_of_changed_nets {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set given {}
    set net ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        switch [lindex $line 0] {
            net {
                set name [lindex $line 1]
                set net [$block findNet $name]
                if {$net eq "NULL" || ![dict exists $::eco_changed_nets $name]} {
                    error "metal_eco: $file names $name, which is not a changed net"
                }
                foreach guide [$net getGuides] {
                    odb::dbGuide_destroy $guide
                }
                dict set given $name 1
            }
            guide {
                lassign $line kind layer_name via_name x1 y1 x2 y2 congested jumper connected
                set layer [$tech findLayer $layer_name]
                set via_layer [expr {$via_name eq "-" ? "NULL" : [$tech findLayer $via_name]}]
                if {$net eq "" || $layer eq "NULL" || $via_layer eq ""} {
                    error "metal_eco: unread guide line in $file: $line"
                }
                set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
                $guide setIsJumper $jumper
                $guide setIsConnectedToTerm $connected
            }
            default {
                error "metal_eco: unread line in $file: $line"
            }
        }
    }
    close $handle
    foreach name [dict keys $::eco_changed_nets] {
        set net [$block findNet $name]
        if {![dict exists $given $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "metal_eco: changed net $name has no guides in $file"
        }
    }
    return [dict size $given]
}

# Add the change to a stage's layout boxes for the picture: the used spares,
# and a line from each changed net's driver to each of its loads
proc write_eco_boxes {stage} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set handle [open [report_file $stage boxes] a]
    foreach name [dict keys $::eco_used_spares] {
        set box [[$block findInst $name] getBBox]
        puts $handle [format "used %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    set links 0
    foreach name [dict keys $::eco_changed_nets] {
        set net [$block findNet $name]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [inst_center [$iterm getInst]] x y
            }
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend loads [list $x $y]
            }
        }
        if {$driver eq ""} {
            continue
        }
        foreach load $loads {
            puts $handle [format "link %.3f %.3f %.3f %.3f" [expr {[lindex $driver 0] / $dbu}] [expr {[lindex $driver 1] / $dbu}] \
                [expr {[lindex $load 0] / $dbu}] [expr {[lindex $load 1] / $dbu}]]
            incr links
        }
    }
    close $handle
    return $links
}

# Take the nets of pins without access, one instance/pin a line, among the
# changed nets and remove their wires
proc route_access_nets {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    set count 0
    foreach name [split [string trim [read $handle]] \n] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            error "metal_eco: $file names $name, which is no connected pin"
        }
        if {[dict exists $::eco_changed_nets [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        changed_net $net
        incr count
    }
    close $handle
    return $count
}

# Pins over the slew or capacitance limit
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
