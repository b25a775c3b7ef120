# Floorplan and scan check

# Hold a placed database and the flow's settings to the floorplan and scan
# targets of the specification. Usage:
#   openroad -no_init -exit scripts/check_floorplan.tcl
# with FLOORPLAN_DB (the floorplan before placement), PLACED_DB and FLOW_SETUP
# in the environment. Every item prints pass, FAIL or NOT RUN, and the script
# exits 1 on any FAIL.

source flow/lib/platform.tcl
source $::env(FLOW_SETUP)
read_physical_views

set results {}

proc report_item {name ok detail} {
    lappend ::results [list $name $ok]
    set word [expr {$ok eq "not run" ? "NOT RUN" : ($ok ? "pass" : "FAIL")}]
    puts [format "check_floorplan: %-22s %-7s %s" $name $word $detail]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc cell_kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    if {[string match *TAPCELL* [$master getName]] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return tap
    }
    return cell
}

# Measure the starting utilization on the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set keepout_x0 [expr {(1.0 - $keepout_fraction_x) * $die_width}]
set keepout_y0 [expr {(1.0 - $keepout_fraction_y) * $die_height}]
set keepout_area [expr {($die_width - $keepout_x0) * ($die_height - $keepout_y0)}]
set keepout_core [expr {(min([um [$core xMax]], $die_width) - max([um [$core xMin]], $keepout_x0)) *
                        (min([um [$core yMax]], $die_height) - max([um [$core yMin]], $keepout_y0))}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "tap"} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout_core}]
set utilization [expr {100.0 * $used / $free}]
report_item utilization [expr {abs($utilization - 48.0) <= 1.0}] \
    [format "%.1f %% of cells and macros over the core less the keep-out (48 %% +- 1)" $utilization]

# Check the outline
set ratio [expr {$die_width / $die_height}]
report_item outline [expr {abs($ratio - 1.5) <= 0.01 && $die_width > $die_height}] \
    [format "die %.2f x %.2f um, ratio %.3f with the long side north" $die_width $die_height $ratio]

# Read the placed design
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
if {[[$block getDieArea] dx] != [$die dx] || [[$block getDieArea] dy] != [$die dy]} {
    report_item same_outline 0 "the placed database has another die than its floorplan"
}

# Check the keep-out
set tolerance 0.3
set found_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([um [$box xMin]] - $keepout_x0) <= $tolerance &&
        abs([um [$box yMin]] - $keepout_y0) <= $tolerance && abs([um [$box xMax]] - $die_width) <= $tolerance &&
        abs([um [$box yMax]] - $die_height) <= $tolerance} {
        set found_blockage 1
        set keepout_box $box
    }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([um [$box xMin]] - $keepout_x0) <= $tolerance && abs([um [$box yMin]] - $keepout_y0) <= $tolerance} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set missing_layers {}
foreach layer {M1 M2 M3 M4} {
    if {$layer ni $blocked_layers} {
        lappend missing_layers $layer
    }
}
set inside {}
if {$found_blockage} {
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keepout_box]} {
            lappend inside [$inst getName]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                if {$layer in {M1 M2 M3 M4} && [overlaps $shape $keepout_box]} {
                    lappend inside "[$net getName] on $layer"
                }
            }
        }
    }
}
report_item keepout [expr {$found_blockage && ![llength $missing_layers] && ![llength $inside]}] \
    [format "x %.2f to %.2f, y %.2f to %.2f um; hard blockage %s; routing blocked on %s%s; %d objects inside" \
        $keepout_x0 $die_width $keepout_y0 $die_height [expr {$found_blockage ? "found" : "missing"}] \
        [expr {[llength $missing_layers] ? "all but [join $missing_layers {, }]" : "M1 to M4"}] \
        [expr {[llength $inside] ? " (first [lindex $inside 0])" : ""}] [llength $inside]]

# Check the pins by edge
proc pin_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y >= $::die_height - 0.5} {
        return [list north $x]
    } elseif {$y <= 0.5} {
        return [list south $x]
    } elseif {$x <= 0.5} {
        return [list west $y]
    } elseif {$x >= $::die_width - 0.5} {
        return [list east $y]
    }
    return [list inside 0]
}

set misplaced {}
set south_east 0.0
set core_clk_x 0.0
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    lassign [pin_edge $bterm] edge along
    if {[regexp {^(request_|response_)} $name]} {
        set ok [expr {$edge eq "north" && $along <= $keepout_x0}]
    } elseif {[regexp {^resolve_} $name]} {
        set ok [expr {$edge eq "west"}]
    } else {
        set ok [expr {$edge eq "south" && $along <= 0.5 * $die_width}]
        set south_east [expr {max($south_east, $along)}]
        if {$name eq "core_clk"} {
            set core_clk_x $along
        }
    }
    if {!$ok} {
        lappend misplaced "$name ($edge)"
    }
}
report_item pins [expr {![llength $misplaced] && $core_clk_x == $south_east}] \
    [format "%d signal pins, %d off their edge%s; core_clk at x %.2f, east end of the south group at %.2f" \
        $pins [llength $misplaced] [expr {[llength $misplaced] ? " (first [lindex $misplaced 0])" : ""}] \
        $core_clk_x $south_east]

# Check the macro row and the orientation of each macro
# The macro pins lie on the west edge of the unmirrored view, so an MY macro
# faces east and an R0 macro faces west. Each must face a channel of 10 to
# 12 um, or another macro's pin edge across such a channel.
set macros {}
set row_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[regexp {weight} [$inst getName]]} {
            lappend row_y [um [[$inst getBBox] yMin]]
        }
    }
}
set row_y [lindex [lsort -real $row_y] 0]
set row {}
foreach inst $macros {
    set box [$inst getBBox]
    if {abs([um [$box yMin]] - $row_y) <= 1.0} {
        lappend row [list [um [$box xMin]] $inst]
    }
}
set row [lsort -real -index 0 $row]
set south {}
foreach inst $macros {
    if {abs([um [[$inst getBBox] yMin]] - $row_y) > 1.0} {
        lappend south [list [um [[$inst getBBox] xMin]] $inst]
    }
}
set south [lsort -real -index 0 $south]

# Find what each macro's pin edge faces within its group
proc facing {group} {
    set faults {}
    for {set i 0} {$i < [llength $group]} {incr i} {
        set inst [lindex $group $i 1]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient eq "MY"} {
            set neighbour [lindex $group [expr {$i + 1}] 1]
            set gap [expr {$neighbour eq "" ? 1e9 : [um [[$neighbour getBBox] xMin]] - [um [$box xMax]]}]
        } elseif {$orient eq "R0"} {
            set neighbour [lindex $group [expr {$i - 1}] 1]
            set gap [expr {$neighbour eq "" ? 1e9 : [um [$box xMin]] - [um [[$neighbour getBBox] xMax]]}]
        } else {
            set gap -1
        }
        if {$gap < 10.0 || $gap > 12.0} {
            lappend faults [format "%s %s faces %.1f um" [$inst getName] $orient $gap]
        }
    }
    return $faults
}

set facing_faults [concat [facing $row] [facing $south]]
set row_x0 1e9
set row_x1 0.0
set row_top 0.0
foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    set row_x0 [expr {min($row_x0, [um [$box xMin]])}]
    set row_x1 [expr {max($row_x1, [um [$box xMax]])}]
    set row_top [expr {max($row_top, [um [$box yMax]])}]
}
set pairs_ok 1
for {set i 0} {$i + 1 < [expr {$::env(TABLES)}]} {incr i 2} {
    set first [lindex $row $i 1]
    set second [lindex $row [expr {$i + 1}] 1]
    if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0" ||
        ![regexp {weight} [$first getName]] || ![regexp {weight} [$second getName]]} {
        set pairs_ok 0
    }
}
report_item macro_row [expr {![llength $facing_faults] && $pairs_ok && [llength $row] >= $::env(TABLES) + 1}] \
    [format "%d macros in the row and %d in the south band, weight tables in facing pairs %s, %d not facing a 10 to 12 um channel%s" \
        [llength $row] [llength $south] [expr {$pairs_ok ? "yes" : "no"}] [llength $facing_faults] \
        [expr {[llength $facing_faults] ? " (first [lindex $facing_faults 0])" : ""}]]
set row_width [expr {$row_x1 - $row_x0}]
report_item row_width [expr {$row_width <= 0.9 * $die_width && $row_top <= $keepout_y0}] \
    [format "row %.2f um wide against %.2f allowed, top at %.2f um below the keep-out at %.2f" \
        $row_width [expr {0.9 * $die_width}] $row_top $keepout_y0]

# Check the repeater lane of revision B
set lane 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([um [$box xMin]] - 0.5 * $die_width) <= $tolerance &&
        [um [$box yMin]] <= [um [$core yMin]] + $tolerance && [um [$box getDY]] >= 5.0 - $tolerance} {
        set lane 1
    }
}
report_item repeater_lane $lane "5 um soft blockage along the east half of the south edge"

# Check the scan flops
# Trace a net back through buffers and inverters to the flop output or port
# that drives it, with the number of inversions on the way.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list cell $master $inversions [$inst getName]]
        }
    }
    return [list none "" $inversions]
}

set plain {}
set asynchronous 0
set scan 0
set loose_enable {}
set stitched 0
set heads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        continue
    } elseif {[string match DFFASRHQN* $master]} {
        incr asynchronous
    } elseif {[string match SDF* $master]} {
        incr scan
        lassign [source_of [[$inst findITerm SE] getNet]] kind name inversions
        if {$kind ne "port" || $name ne $scan_enable_port || $inversions % 2} {
            lappend loose_enable [$inst getName]
        }
        lassign [source_of [[$inst findITerm SI] getNet]] kind name inversions driver
        if {$kind eq "cell" && [string match SDF* $name] && $driver ne [$inst getName]} {
            incr stitched
        } elseif {$kind eq "port" && [string match scan_in* $name]} {
            incr stitched
            lappend heads $name
        }
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend plain [$inst getName]
    }
}
report_item scan_flops [expr {![llength $plain] && $asynchronous == 4 && ![llength $loose_enable]}] \
    [format "%d scan flops, %d plain flops, %d asynchronous reset flops (4 expected), %d scan enables not driven by %s" \
        $scan [llength $plain] $asynchronous [llength $loose_enable] $scan_enable_port]
set heads [lsort -unique $heads]

# Trace each chain back from its scan output
# A chain must run from scan_in to scan_out of the same index through scan
# flops of one clock only, and must not end on a synchronizer's first stage.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set chain_faults {}
set chain_clocks {}
set chained 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    lassign [source_of [$port getNet]] kind name inversions driver
    set clocks {}
    set length 0
    if {$kind eq "cell" && [string match SDF* $name]} {
        set inst [$block findInst $driver]
        if {[string match *_sync.first_stage* $driver]} {
            lappend chain_faults "chain $index ends on the synchronizer stage $driver"
        }
        while {$length <= $scan} {
            incr length
            lappend clocks [clock_of $inst]
            lassign [source_of [[$inst findITerm SI] getNet]] kind name inversions driver
            if {$kind eq "cell" && [string match SDF* $name]} {
                set inst [$block findInst $driver]
            } else {
                break
            }
        }
    }
    if {$kind ne "port" || $name ne "scan_in\[$index\]"} {
        lappend chain_faults "chain $index does not reach scan_in\[$index\] ($kind $name)"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        lappend chain_faults "chain $index has the clocks [join $clocks {, }]"
    }
    lappend chain_clocks [lindex $clocks 0]
    incr chained $length
}
set core_chains [llength [lsearch -all -exact $chain_clocks core_clk]]
set ring_chains [llength [lsearch -all -exact $chain_clocks ring_clk]]
if {$core_chains != 7 || $ring_chains != 1} {
    lappend chain_faults "$core_chains chains on core_clk and $ring_chains on ring_clk (7 and 1 expected)"
}
if {$chained != $scan} {
    lappend chain_faults "$chained of $scan scan flops on the chains"
}
if {$stitched == 0} {
    report_item scan_chains 0 "the chains are not stitched"
} else {
    report_item scan_chains [expr {![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "8 chains, 7 on core_clk and 1 on ring_clk, $chained flops, none ends on a synchronizer's first stage"}]
}

# Check the routing layers
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set signal_top [lindex [split $signal_layers -] 1]
report_item routing_layers [expr {$signal_top eq "M7" && $supply_layers eq "M9"}] \
    "signals up to $signal_top, supply pins on [join $supply_layers {, }]"

# Summarize
set failed 0
set passed 0
set skipped 0
foreach result $results {
    lassign $result name ok
    if {$ok eq "not run"} {
        incr skipped
    } elseif {$ok} {
        incr passed
    } else {
        incr failed
    }
}
puts "check_floorplan: $passed passed, $failed failed, $skipped not run"
if {$failed} {
    exit 1
}
