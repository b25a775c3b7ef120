# Stage reports

# Report file of a stage
proc report_file {stage name} {
    set folder $::env(FLOW_BUILD)/reports
    file mkdir $folder
    return $folder/${stage}_$name.txt
}

# Setup slack at the slow corner, hold slack at the fast corner
proc report_stage_timing {stage} {
    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    set line [format "timing: %s setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" $stage $wns $tns $hold]
    puts $line
    set handle [open [report_file $stage timing] w]
    puts $handle $line
    close $handle
}

# The worst setup paths in full
proc report_worst_paths {stage count} {
    report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > [report_file $stage paths]
    puts "timing: $count worst paths in [report_file $stage paths]"
}

# The RTL module of a path's start or end: the flop's or macro's source file
# as synthesis listed it, else the first level of its flat name
proc unit_of {pin} {
    if {![info exists ::flop_sources]} {
        set ::flop_sources {}
        set list $::env(FLOW_BUILD)/1_synth_sources.txt
        if {[file exists $list]} {
            set handle [open $list]
            foreach line [split [read $handle] \n] {
                lassign [split $line \t] name source
                dict set ::flop_sources $name $source
            }
            close $handle
        }
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string first / $name] < 0} {
        return port
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $::flop_sources $instance]} {
        return [dict get $::flop_sources $instance]
    }
    if {[string first . $instance] < 0} {
        return top
    }
    return [lindex [split $instance .] 0]
}

# The worst endpoints grouped by start and end unit
proc report_path_units {stage count} {
    set groups {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
        set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slack]
        }
        lassign [dict get $groups $key] number worst
        dict set groups $key [list [incr number] [expr {min($worst, $slack)}]]
    }
    set rows {}
    dict for {key value} $groups {
        lappend rows [list $key {*}$value]
    }
    set handle [open [report_file $stage units] w]
    puts $handle [format "%-60s %8s %10s" "start unit -> end unit" endpoints "worst ps"]
    foreach row [lsort -real -index 2 $rows] {
        puts $handle [format "%-60s %8d %10.1f" {*}$row]
    }
    close $handle
    puts "timing: [llength $rows] unit pairs with failing endpoints in [report_file $stage units]"
}

# Cells, flops, threshold voltages and utilization
proc report_cell_usage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {cells 0 flops 0 gates 0 buffers 0 taps 0 R 0 L 0 SL 0}
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(SDF|DFF)} $name]} {
            dict incr counts flops
        } elseif {[string match ICG* $name]} {
            dict incr counts gates
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            dict incr counts buffers
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
            dict incr counts $vt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set blocked 0.0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            set blocked [expr {$blocked + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
        }
    }
    set cells [dict get $counts cells]
    set lines {}
    lappend lines [format "cells: %s %d cells, %d flops, %d clock gates, %d buffers and inverters, %d taps" \
        $stage $cells [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] [dict get $counts taps]]
    lappend lines [format "cells: %s threshold voltage RVT %.1f %%, LVT %.1f %%, SLVT %.1f %%" $stage \
        [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
        [expr {100.0 * [dict get $counts SL] / $cells}]]
    lappend lines [format "cells: %s cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2 less keep-out %.0f um2" \
        $stage $cell_area $tap_area $macro_area $core_area $blocked]
    lappend lines [format "cells: %s utilization %.1f %% over the core less the keep-out" $stage \
        [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_area - $blocked)}]]
    set handle [open [report_file $stage cells] w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
}

# Cell density in square bins over the row area, north at the top
proc report_density {stage bin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set step [expr {round($bin * $dbu)}]
    set columns [expr {int(ceil([$die dx] / double($step)))}]
    set lines [expr {int(ceil([$die dy] / double($step)))}]
    array set free {}
    array set used {}
    proc spread {name box step} {
        upvar $name bins
        for {set x [expr {[$box xMin] / $step}]} {$x * $step < [$box xMax]} {incr x} {
            for {set y [expr {[$box yMin] / $step}]} {$y * $step < [$box yMax]} {incr y} {
                set dx [expr {min([$box xMax], ($x + 1) * $step) - max([$box xMin], $x * $step)}]
                set dy [expr {min([$box yMax], ($y + 1) * $step) - max([$box yMin], $y * $step)}]
                set key $x,$y
                if {![info exists bins($key)]} {
                    set bins($key) 0.0
                }
                set bins($key) [expr {$bins($key) + double($dx) * $dy}]
            }
        }
    }
    foreach row [$block getRows] {
        spread free [$row getBBox] $step
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            spread used [$inst getBBox] $step
        }
    }
    set values {}
    set map {}
    for {set y [expr {$lines - 1}]} {$y >= 0} {incr y -1} {
        set text ""
        for {set x 0} {$x < $columns} {incr x} {
            if {![info exists free($x,$y)] || $free($x,$y) < 0.25 * $step * $step} {
                append text " "
                continue
            }
            set load 0.0
            if {[info exists used($x,$y)]} {
                set load [expr {$used($x,$y) / $free($x,$y)}]
            }
            lappend values $load
            append text [expr {min(9, int($load * 10))}]
        }
        lappend map $text
    }
    set values [lsort -real $values]
    set count [llength $values]
    set summary [format "density: %s %.0f um bins, median %.2f, 90th percentile %.2f, maximum %.2f" $stage $bin \
        [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.9 * $count)}]] [lindex $values end]]
    puts $summary
    set handle [open [report_file $stage density] w]
    puts $handle $summary
    puts $handle "tenths of the row area taken by cells, north at the top, blank where there are no rows"
    puts $handle [join $map \n]
    close $handle
}

# Boxes of the placed layout, in um, for the picture
proc write_layout_boxes {stage} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set handle [open [report_file $stage boxes] w]
    set die [$block getDieArea]
    puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
        [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
        puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match $::spare_prefix\_* [$inst getName]]} {
            set kind spare
        } elseif {[regexp {^(SDF|DFF)} $name]} {
            set kind flop
        } elseif {[string match ICG* $name]} {
            set kind gate
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            set kind buffer
        } elseif {[regexp {^(TAPCELL|FILL|DECAP)} $name]} {
            continue
        } else {
            set kind logic
        }
        set box [$inst getBBox]
        puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            puts $handle [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    close $handle
}

# Routing congestion from a global route of the placed cells
# Run it after the stage database is written, so that the guides stay out of it.
# The route gives no net priority by slack: on the placement with spares the
# timing-driven route stopped with GRT-0229 (an edge usage of 65535) over the
# gshare macro, where the route without timing had no overflow.
proc report_congestion {stage} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
    utl::redirectStringBegin
    global_route -allow_congestion -verbose -critical_nets_percentage 0 -congestion_report_file [report_file $stage overflow]
    set log [utl::redirectStringEnd]
    set table {}
    set total {}
    foreach line [split $log \n] {
        if {[string match "*Final congestion report*" $line]} {
            set table {}
        }
        lappend table $line
        if {[string match "Total *" $line]} {
            set total $line
        }
    }
    set handle [open [report_file $stage congestion] w]
    puts $handle [join $table \n]
    close $handle
    if {![regexp {Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $total -> usage horizontal vertical overflow]} {
        error "congestion: no congestion report from global_route"
    }
    puts "congestion: $stage global route uses $usage % of the M2 to M7 resources, overflow $overflow (horizontal $horizontal, vertical $vertical)"
}
