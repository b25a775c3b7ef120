# Spare cell check

source flow/lib/platform.tcl
source $::env(FLOW_SETUP)

set failures {}

proc report_item {item ok text} {
    if {!$ok} {
        lappend ::failures $item
    }
    puts [format "check_spares: %-8s %s %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
}

proc finish {} {
    if {[llength $::failures]} {
        puts "check_spares: FAIL [join $::failures {, }]"
        exit 1
    }
    puts "check_spares: PASS"
    exit 0
}

# Read the database
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    report_item files 0 "no database to check"
    finish
}
read_physical_views
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_spares: reading $::env(DB)"

# Read the list of used spares
# Each line names a spare that a metal fix took and its function. Blank lines
# and lines starting with # are skipped, and any other line without both
# fields fails the used item.
set used_list ""
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set used_list $::env(USED_SPARES)
}
set named {}
set twice {}
set unread {}
if {$used_list ne ""} {
    if {![file isfile $used_list] || [catch {open $used_list} handle]} {
        report_item used 0 "cannot read $used_list"
        finish
    }
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> name function]} {
            lappend unread "line $number"
            continue
        }
        if {[dict exists $named $name]} {
            lappend twice $name
            continue
        }
        dict set named $name $function
    }
    close $handle
    puts "check_spares: reading $used_list, [dict size $named] spares named"
}

# Find the spares and their groups
set expected {}
foreach {type master} $spare_types {
    dict set expected $type $master
}
set spares {}
set groups {}
set wrong_master {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_(\\d+)_(\\w+)\$" [$inst getName] -> group type]} {
        continue
    }
    lappend spares $inst
    dict lappend groups $group $type
    set master [[$inst getMaster] getName]
    if {$type eq "tie"} {
        set wanted $spare_tie
    } elseif {[dict exists $expected $type]} {
        set wanted [dict get $expected $type]
    } else {
        set wanted "none"
    }
    if {$master ne $wanted} {
        lappend wrong_master "[$inst getName] ($master)"
    }
}
set incomplete {}
dict for {group types} $groups {
    foreach type [concat tie [dict keys $expected]] {
        if {$type ni $types} {
            lappend incomplete "${spare_prefix}_${group}_$type"
        }
    }
}
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
report_item groups [expr {[dict size $groups] > 0 && ![llength $incomplete] && ![llength $wrong_master]}] \
    [format "%d groups, %d cells of %.1f um2, %d missing (%s), %d of another master (%s)" [dict size $groups] [llength $spares] $area \
        [llength $incomplete] [join [lrange $incomplete 0 4] {, }] [llength $wrong_master] [join [lrange $wrong_master 0 4] {, }]]
if {![dict size $groups]} {
    finish
}

# Check that each spare is fixed, and each but the flop is dont_touch
# A used spare must stay FIRM, but may have lost dont_touch, because the
# mark has to be cleared before a tool can connect the cell.
set loose {}
foreach inst $spares {
    set flop [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
    if {[dict exists $named [$inst getName]]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend loose "[$inst getName] ([$inst getPlacementStatus])"
        }
    } elseif {![$inst isFixed] || (!$flop && ![$inst isDoNotTouch])} {
        lappend loose [$inst getName]
    }
}
report_item fixed [expr {![llength $loose]}] \
    "[llength $loose] spares not fixed or not dont_touch[expr {$used_list ne "" ? ", or used and not FIRM" : ""}] [join [lrange $loose 0 4] {, }]"

# Check that every input is tied and every output drives nothing
# The inputs of a used spare may be on any net, but not on none.
proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

# Tell whether a spare's output drives a load
# A tie cell always drives its group's inputs, so only a port or an input of
# a cell other than a spare counts for it.
proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal] &&
                !([is_tie $inst] && [string match ${::spare_prefix}_* [[$other getInst] getName]])} {
                return 1
            }
        }
    }
    return 0
}

set untied {}
set driving {}
foreach inst $spares {
    if {[dict exists $named [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set tied 0
            if {$net ne "NULL"} {
                set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
                set tied [expr {[llength $drivers] == 1 && [is_tie [lindex $drivers 0]] && ![llength [$net getBTerms]]}]
            }
            if {!$tied} {
                lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        } elseif {[$iterm isOutputSignal] && [is_tie $inst]} {
            if {$used_list ne "" && [drives_load $inst]} {
                lappend driving "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads} {
                lappend driving "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
report_item tied [expr {![llength $untied]}] \
    "[llength $untied] spare inputs not on a tie cell's net [join [lrange $untied 0 4] {, }]"
report_item unused [expr {![llength $driving]}] \
    "[llength $driving] spare outputs drive a load [join [lrange $driving 0 4] {, }]"

# Check the used spares against the database
# Every name must be a spare of the database, named once, whose output
# drives a load. Otherwise the list does not describe the database.
if {$used_list ne ""} {
    set missing {}
    set foreign {}
    set idle {}
    set taken {}
    dict for {name function} $named {
        set inst [$block findInst $name]
        if {![regexp "^${spare_prefix}_\\d+_(\\w+)\$" $name -> type] || ($type ne "tie" && ![dict exists $expected $type])} {
            lappend foreign $name
        } elseif {$inst eq "NULL"} {
            lappend missing $name
        } elseif {![drives_load $inst]} {
            lappend idle $name
        } else {
            lappend taken "$name ($function)"
        }
    }
    set faults {}
    foreach {found text} [list $missing "missing from the database" $twice "named twice" $foreign "no spare" \
                              $idle "still unused" $unread "unread"] {
        if {[llength $found]} {
            lappend faults "[llength $found] $text ([join [lrange $found 0 4] {, }])"
        }
    }
    report_item used [expr {![llength $faults]}] \
        "[dict size $named] named in $used_list, [llength $taken] used[expr {[llength $faults] ? ", [join $faults {, }]" : ""}][expr {[llength $taken] ? ": [join $taken {, }]" : ""}]"
}

# Check that no spare is in a blockage or on a macro
set boxes {}
foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
    }
}
set misplaced {}
foreach inst $spares {
    set cell [$inst getBBox]
    foreach box $boxes {
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
            [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend misplaced [$inst getName]
            break
        }
    }
}
report_item outside [expr {![llength $misplaced]}] \
    "[llength $misplaced] spares in the keep-out, the repeater lane or a macro [join [lrange $misplaced 0 4] {, }]"

# Measure the reach of each type over the standard-cell area
# The area is sampled every 2 um along every fourth row, leaving out rows'
# parts under a hard blockage. The distance is Manhattan, from the point to
# the centre of the nearest spare of the type. With a list of used spares,
# only the spares left unused count, and their reach is reported but not
# judged, because each used spare leaves a gap in the grid.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [$blockage getBBox]
    }
}
set positions {}
set left 0
set gone 0
foreach inst $spares {
    regexp "^${spare_prefix}_\\d+_(\\w+)\$" [$inst getName] -> type
    if {$type eq "tie"} {
        continue
    }
    if {$used_list ne "" && ([dict exists $named [$inst getName]] || [drives_load $inst])} {
        incr gone
        continue
    }
    incr left
    set box [$inst getBBox]
    dict lappend positions $type [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set worst {}
set samples 0
set index 0
foreach entry $rows {
    if {[incr index] % 4} {
        continue
    }
    set box [[lindex $entry 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    for {set x [expr {[$box xMin] / $dbu + 1.0}]} {$x < [$box xMax] / $dbu} {set x [expr {$x + 2.0}]} {
        set blocked 0
        foreach area $hard {
            if {$x * $dbu >= [$area xMin] && $x * $dbu < [$area xMax] && $y * $dbu >= [$area yMin] && $y * $dbu < [$area yMax]} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        incr samples
        set limit $spare_reach_um
        foreach area $spare_hot_boxes {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set limit $spare_hot_reach_um
            }
        }
        foreach type [dict keys $expected] {
            set nearest 1e9
            if {[dict exists $positions $type]} {
                foreach position [dict get $positions $type] {
                    lassign $position px py
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
            set excess [expr {$nearest - $limit}]
            if {![dict exists $worst $type] || $excess > [lindex [dict get $worst $type] 0]} {
                dict set worst $type [list $excess $nearest $limit $x $y]
            }
        }
    }
}
if {!$samples} {
    report_item reach 0 "no standard-cell rows to sample"
} elseif {$used_list ne ""} {
    report_item reach 1 [format "%d points, %d spares left unused and %d used, the worst point of each type below, not judged" \
        $samples $left $gone]
    foreach type [dict keys $expected] {
        lassign [dict get $worst $type] excess nearest limit x y
        if {![dict exists $positions $type]} {
            puts [format "check_spares: reach    %-5s no unused spare left" $type]
        } else {
            puts [format "check_spares: reach    %-5s %.1f um at (%.1f, %.1f) against %.1f um, %.1f um %s" \
                $type $nearest $x $y $limit [expr {abs($excess)}] [expr {$excess > 0 ? "beyond" : "to spare"}]]
        }
    }
} else {
    set far {}
    set margin 1e9
    dict for {type entry} $worst {
        lassign $entry excess nearest limit x y
        if {$excess > 0} {
            lappend far [format "%s %.1f um at (%.1f, %.1f) against %.1f" $type $nearest $x $y $limit]
        }
        set margin [expr {min($margin, -$excess)}]
    }
    report_item reach [expr {![llength $far]}] \
        [format "%d points, every type within %.1f um (%.1f um in the hot boxes) with %.1f um to spare%s" \
            $samples $spare_reach_um $spare_hot_reach_um $margin [expr {[llength $far] ? ", beyond: [join $far {; }]" : ""}]]
}

# Compare with the placed database
# No stage after placement may move, resize or remove a spare, used or not.
if {$used_list ne "" && ![info exists ::env(PLACED_DB)]} {
    report_item frozen 0 "no placed database to hold the used spares to"
}
if {[info exists ::env(PLACED_DB)]} {
    set placed {}
    foreach inst $spares {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set base [odb::dbDatabase_create]
    odb::read_db $base $::env(PLACED_DB)
    set changed {}
    set count 0
    foreach inst [[[$base getChip] getBlock] getInsts] {
        if {![string match ${spare_prefix}_* [$inst getName]]} {
            continue
        }
        incr count
        set now [expr {[dict exists $placed [$inst getName]] ? [dict get $placed [$inst getName]] : "removed"}]
        if {$now ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed [$inst getName]
        }
    }
    report_item frozen [expr {$count == [llength $spares] && ![llength $changed]}] \
        "[llength $changed] of $count spares of $::env(PLACED_DB) moved, resized or removed, [llength $spares] now [join [lrange $changed 0 4] {, }]"
}

finish
