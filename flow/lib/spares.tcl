# Spare cell groups

# Free spans of each standard-cell row, in DBU
# A span ends at macros with their halo, at placement blockages of either
# kind and at fixed cells such as taps.
proc free_row_spans {halo} {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]

    # Sort every obstacle into the rows that it crosses
    set obstacles {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        set macro [[$inst getMaster] isBlock]
        if {![$inst isFixed] && !$macro} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {$macro ? $halo : 0}]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set cuts {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        set first [expr {int(floor(($y0 - $origin) / double($height)))}]
        set last [expr {int(ceil(($y1 - $origin) / double($height))) - 1}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend cuts $row [list $x0 $x1]
        }
    }

    # Cut each row at its obstacles
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $origin) / $height}]
        set start [$box xMin]
        set row_cuts [expr {[dict exists $cuts $index] ? [dict get $cuts $index] : {}}]
        foreach cut [lsort -integer -index 0 $row_cuts] {
            lassign $cut x0 x1
            if {$x0 > $start} {
                lappend spans [list $start [expr {min($x0, [$box xMax])}] [$box yMin] [$row getOrient] [$row getSite]]
            }
            set start [expr {max($start, $x1)}]
        }
        if {$start < [$box xMax]} {
            lappend spans [list $start [$box xMax] [$box yMin] [$row getOrient] [$row getSite]]
        }
    }
    return $spans
}

# Nearest free span position for a group of the given width, in DBU
# Returns the span's index and {x y orient}, or an empty list when no row has
# room.
proc nearest_group_spot {spans x y width} {
    set best {}
    set best_distance {}
    set index 0
    foreach span $spans {
        lassign $span x0 x1 row_y orient site
        set step [$site getWidth]
        set first [expr {$x0 + (($x0 % $step) ? $step - $x0 % $step : 0)}]
        if {$x1 - $first >= $width} {
            set left [expr {$x - $width / 2}]
            set left [expr {min(max($left, $first), $x1 - $width)}]
            set left [expr {$first + (($left - $first) / $step) * $step}]
            set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $index [list $left $row_y $orient]]
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}

# Grid points of a staggered grid over a box, in um
# Every second line is shifted by half the pitch, and the grid starts on the
# box's corner and ends on its far edges, which brings every point of the box
# within half the pitch of a grid point in Manhattan distance.
proc staggered_points {x0 y0 x1 y1 pitch} {
    set points {}
    set lines [expr {int(ceil(($y1 - $y0) / ($pitch / 2)))}]
    for {set line 0} {$line <= $lines} {incr line} {
        set y [expr {min($y0 + $line * $pitch / 2, $y1)}]
        set shift [expr {$line % 2 ? $pitch / 2 : 0}]
        set columns [expr {int(ceil(($x1 - $x0 - $shift) / $pitch))}]
        for {set column 0} {$column <= $columns} {incr column} {
            lappend points [list [expr {min($x0 + $shift + $column * $pitch, $x1)}] $y]
        }
    }
    return $points
}

# Sample points of the standard-cell rows, in um, with the reach each needs
# Every eighth row is sampled every 4 um, leaving out parts under a hard
# blockage.
proc reach_samples {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend hard [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    set samples {}
    set index 0
    foreach row [$block getRows] {
        if {[incr index] % 8} {
            continue
        }
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        for {set x [expr {[$box xMin] / $dbu + 2.0}]} {$x < [$box xMax] / $dbu} {set x [expr {$x + 4.0}]} {
            set blocked 0
            foreach area $hard {
                if {[inside_box [list $x $y] $area]} {
                    set blocked 1
                }
            }
            if {$blocked} {
                continue
            }
            set reach $::spare_reach_um
            foreach area $::spare_hot_boxes {
                if {[inside_box [list $x $y] $area]} {
                    set reach $::spare_hot_reach_um
                }
            }
            lappend samples [list $x $y $reach]
        }
    }
    return $samples
}

proc inside_box {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Place one group at the free spot nearest a point in um
# Returns 0 when the spot is within a quarter of the hot pitch of a group
# already placed, which happens where points on a macro or in the keep-out
# move to its edge.
proc place_spare_group {masters width x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found [nearest_group_spot $::spare_spans [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width]
    if {$found eq ""} {
        error "spares: no free row for the group at $x $y um"
    }
    lassign $found span spot
    lassign $spot left row_y orient
    set centre_x [expr {($left + $width / 2.0) / $dbu}]
    set centre_y [expr {$row_y / double($dbu)}]
    foreach taken $::spare_spots {
        lassign $taken taken_x taken_y
        if {abs($taken_x - $centre_x) + abs($taken_y - $centre_y) < $::spare_hot_pitch / 4} {
            return 0
        }
    }
    set group [format "%s_%02d" $::spare_prefix [llength $::spare_spots]]
    lappend ::spare_spots [list $centre_x $centre_y]

    # Take the group's place out of its span
    lassign [lindex $::spare_spans $span] x0 x1 span_y span_orient site
    set ::spare_spans [lreplace $::spare_spans $span $span \
        [list $x0 $left $span_y $span_orient $site] [list [expr {$left + $width}] $x1 $span_y $span_orient $site]]

    # Create the tie cell and its net
    set net [odb::dbNet_create $block ${group}_low]
    set tie [odb::dbInst_create $block [lindex $masters 0] ${group}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    set cells [list $tie]

    # Create the spares with every input on the tie net
    foreach {type master_name} $::spare_types master [lrange $masters 1 end] {
        set inst [odb::dbInst_create $block $master ${group}_$type]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        lappend cells $inst
    }

    # Place the row of cells and fix it (FIRM is DEF's FIXED)
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
    return 1
}

# Place and fix the spare groups
# Each group is one row of spare cells with a tie cell that holds every
# input low. The groups are placed before global placement and fixed, and
# all but the flop and their tie nets are marked dont_touch, so that no later stage moves,
# resizes, uses or removes them. The flop is left without dont_touch, because
# the tree builder stops on a dont_touch flop (ODB-0370); its clock is tied
# low, so no tree reaches it.
proc place_spare_groups {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

    # Collect the grid points, closer in the hot boxes
    set points {}
    foreach box $::spare_hot_boxes {
        lappend points {*}[staggered_points {*}$box $::spare_hot_pitch]
    }
    foreach point [staggered_points {*}$core_box $::spare_pitch] {
        set hot 0
        foreach box $::spare_hot_boxes {
            if {[inside_box $point $box]} {
                set hot 1
            }
        }
        if {!$hot} {
            lappend points $point
        }
    }

    # Measure a group
    set masters [list [$db findMaster $::spare_tie]]
    foreach {type master_name} $::spare_types {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        lappend masters $master
    }
    set width 0
    foreach master $masters {
        incr width [$master getWidth]
    }

    # Place a group at the free spot nearest each grid point
    set halo [expr {round($::macro_halo * $dbu)}]
    set ::spare_spans [free_row_spans $halo]
    set ::spare_spots {}
    foreach point $points {
        place_spare_group $masters $width {*}$point
    }
    set grid [llength $::spare_spots]

    # Add groups where macros and edges leave a point beyond reach
    # Each point is measured from a group's centre, which its outer cells
    # stand up to half the group's width from, and 1 um is kept for the
    # checked points between the sampled ones.
    set margin [expr {$width / 2.0 / $dbu + 1.0}]
    set samples [reach_samples]
    while 1 {
        set worst {}
        set worst_excess 0
        foreach sample $samples {
            lassign $sample x y reach
            set nearest 1e9
            foreach spot $::spare_spots {
                lassign $spot spot_x spot_y
                set nearest [expr {min($nearest, abs($spot_x - $x) + abs($spot_y - $y))}]
            }
            set excess [expr {$nearest - $reach + $margin}]
            if {$excess > $worst_excess} {
                set worst [list $x $y]
                set worst_excess $excess
            }
        }
        if {$worst eq ""} {
            break
        }
        if {![place_spare_group $masters $width {*}$worst]} {
            error "spares: no room for a group near $worst um"
        }
    }
    # Connect the supplies, then protect the spares
    # global_connect passes over dont_touch cells.
    global_connect
    foreach inst [spare_instances] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match $::spare_prefix\_*_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }

    set index [llength $::spare_spots]
    puts [format "spares: %d groups on the grid, %d more to bring every point within reach" $grid [expr {$index - $grid}]]
    puts [format "spares: %d groups of %d cells and a tie cell, %d cells, pitch %.1f um and %.1f um in %d hot boxes" \
        $index [expr {[llength $::spare_types] / 2}] [expr {$index * [llength $masters]}] \
        $::spare_pitch $::spare_hot_pitch [llength $::spare_hot_boxes]]
}

# Spare cells, by name
proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix\_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
