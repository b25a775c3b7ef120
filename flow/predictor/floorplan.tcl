# Predictor floorplan

set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Find the macros by master and instance name
set weight_tables {}
set local_history {}
set gshare {}
set chooser {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_128x64" && [regexp -nocase {local} $name]} {
        lappend local_history $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend weight_tables $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp -nocase {gshare} $name]} {
        lappend gshare $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp -nocase {chooser} $name]} {
        lappend chooser $inst
    }
}
set numbered {}
foreach inst $weight_tables {
    regexp -nocase {weight\D*(\d+)} [$inst getName] -> table
    lappend numbered [list $table $inst]
}
set weight_tables {}
foreach entry [lsort -integer -index 0 $numbered] {
    lappend weight_tables [lindex $entry 1]
}
if {[llength $weight_tables] != $::env(TABLES) || [llength $local_history] != 1 ||
    [llength $gshare] != 1 || [llength $chooser] != 1} {
    error "floorplan: expected $::env(TABLES) weight tables and one local history, gshare and chooser macro"
}
foreach inst [concat $weight_tables $local_history $gshare $chooser] {
    puts "floorplan: macro [$inst getName] ([[$inst getMaster] getName])"
}

# Order the macro row
# Macros pair up from the west, the first of each pair mirrored (MY) so that
# both pin edges face the channel between them. Backs abut, because a row
# segment under 14 um beside a macro gets no tap. An odd macro at the east end
# keeps R0 and faces a channel to its west.
proc plan_row {macros} {
    set plan {}
    for {set i 0} {$i < [llength $macros]} {incr i 2} {
        set first [lindex $macros $i]
        set second [lindex $macros [expr {$i + 1}]]
        if {$second eq ""} {
            lappend plan [list $first R0 $::macro_channel]
        } else {
            lappend plan [list $first MY 0.0] [list $second R0 $::macro_channel]
        }
    }
    return $plan
}

proc measure_row {plan} {
    set width 0.0
    foreach entry $plan {
        lassign $entry inst orientation gap
        set width [expr {$width + $gap + [[$inst getMaster] getWidth] / double($::dbu)}]
    }
    return $width
}

# Move gshare and the chooser to the south band if the full row takes more
# than 90 % of the die width
set row_plan [plan_row [concat $weight_tables $local_history $gshare $chooser]]
set row_limit [expr {0.9 * $die_width}]
set south_macros {}
if {[measure_row $row_plan] > $row_limit} {
    set row_plan [plan_row [concat $weight_tables $local_history]]
    set south_macros [concat $gshare $chooser]
}
set row_width [measure_row $row_plan]
puts [format "floorplan: macro row %.2f um of %.2f um allowed, [llength $south_macros] macros in the south band" $row_width $row_limit]
if {$row_width > $row_limit} {
    error "floorplan: the macro row is wider than 90 % of the die"
}

# Place the macro row
# The row is centred when both ends leave 14 um for tapped rows, else it is
# flush with the east edge of the core. Bottoms sit on a 2.16 um grid, which
# puts the M4 pins on track and the macro edges on row boundaries.
set row_margin [expr {($core_x1 - $core_x0 - $row_width) / 2}]
if {$row_margin >= 14.0} {
    set x [snap [expr {$core_x0 + $row_margin}] 0.054]
} else {
    set x [expr {floor(($core_x1 - $row_width) / 0.054) * 0.054}]
}
set row_y [snap [expr {$macro_row_fraction * $die_height}] 2.16]
set row_west $x
foreach entry $row_plan {
    lassign $entry inst orientation gap
    set x [expr {$x + $gap}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}
set row_east $x
set row_top [expr {$row_y + [[[lindex $weight_tables 0] getMaster] getHeight] / double($dbu)}]
puts [format "floorplan: macro row from y %.2f to %.2f um" $row_y $row_top]

# Place gshare and the chooser under the middle of the row
# They face each other across a channel, like a weight pair, so that their
# counter logic sits between them on the way up to the select stage. The gap
# to the row clears both halos, and the rows in it run the full width, so
# they get taps.
if {[llength $south_macros]} {
    set south_plan [plan_row $south_macros]
    set x [snap [expr {($row_west + $row_east - [measure_row $south_plan]) / 2}] 0.054]
    set south_height 0.0
    foreach entry $south_plan {
        set south_height [expr {max($south_height, [[[lindex $entry 0] getMaster] getHeight] / double($dbu))}]
    }
    set y [expr {floor(($row_y - 2 * $macro_halo - $south_height) / 2.16) * 2.16}]
    foreach entry $south_plan {
        lassign $entry inst orientation gap
        set x [expr {$x + $gap}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    puts [format "floorplan: [llength $south_macros] macros in the south band from y %.2f um" $y]
}

# Block the keep-out
# The corner is kept for the core's droop detector. Rows are cut back to its
# west edge, so no cell, tap or rail is placed there, and M1 to M4 are blocked.
# The row just below it is cut too, or its upper rail would straddle the edge.
set keepout_x0 [snap [expr {(1.0 - $keepout_fraction_x) * $die_width}] 0.054]
set keepout_y0 [snap [expr {(1.0 - $keepout_fraction_y) * $die_height}] 0.27]
create_blockage -region [list $keepout_x0 $keepout_y0 $die_width $die_height]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < round($keepout_y0 * $dbu)} {
        continue
    }
    set site [$row getSite]
    set sites [expr {(round($keepout_x0 * $dbu) - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] row_x row_y_dbu
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y_dbu $orient HORIZONTAL $sites [$site getWidth]
}
puts [format "floorplan: keep-out x %.2f to %.2f, y %.2f to %.2f um" $keepout_x0 $die_width $keepout_y0 $die_height]

# Keep a lane for repeaters
# Revision B moves the resolve bus to the east half of the south edge. A soft
# blockage keeps this lane free of cells now, so that its repeaters fit later.
set lane [list [snap [expr {0.5 * $die_width}] 0.054] $core_y0 $core_x1 [expr {$core_y0 + $repeater_lane_height}]]
create_blockage -soft -region $lane

# Place pins by edge
proc bus {pattern} {
    set ports [get_ports $pattern]
    set names {}
    foreach port $ports {
        lappend names [get_name $port]
    }
    return [lsort -dictionary $names]
}

# Spread a list of pins evenly along part of an edge, in order, on track
proc spread_pins {names edge from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            north {place_pin -pin_name $name -layer M5 -location [list $along $::die_height] -pin_size {0.024 0.084} -force_to_die_boundary}
            south {place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.084} -force_to_die_boundary}
            west {place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.084 0.024} -force_to_die_boundary}
        }
        incr index
    }
}

# North edge, west of the keep-out: the request in the middle, under the index
# unit, and the response either side
set north [expr {$keepout_x0 - 2.0}]
set request_pins [concat [bus request_valid] [bus request_kind*] [bus request_address*]]
set metadata_pins [bus response_metadata*]
set response_west [lrange $metadata_pins 0 79]
set response_east [concat [bus response_valid] [bus response_taken*] [bus response_confident*] [lrange $metadata_pins 80 end]]
spread_pins $response_west north 2.0 [expr {0.36 * $north}]
spread_pins $request_pins north [expr {0.36 * $north}] [expr {0.6 * $north}]
spread_pins $response_east north [expr {0.6 * $north}] $north

# West edge: the resolve bus, metadata toward the restore logic in the north
set resolve_pins [concat [bus resolve_ready] [bus resolve_valid] [bus resolve_data*]]
spread_pins $resolve_pins west 4.0 [expr {$die_height - 4.0}]

# South edge, west half: ring, scan, resets and clocks, core_clk nearest the
# die centre
set south_pins [concat [bus ring_in_valid] [bus ring_in_data*] [bus ring_out_valid] [bus ring_out_data*] \
    [bus ring_clk] [bus ring_rst_n] [bus scan_enable] [bus scan_in*] [bus scan_out*] [bus core_rst_n] [bus core_clk]]
spread_pins $south_pins south 4.0 [expr {0.5 * $die_width - 2.0}]

# Check that every signal pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: pins without a place: [join $unplaced {, }]"
}
