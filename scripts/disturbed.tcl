# Disturbed instance count of the revision B ECO

set disturbed_limit_pct 4.0
set flop_move_limit_um 10.0
set clock_ports {core_clk ring_clk}

proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc physical_only {master} {
    return [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

# Trace the clock networks from the clock ports
# Returns the cells on the clock nets (buffers, inverters, dummy loads and
# clock gates) and the net on each flop's clock pin. The walk stops at flops,
# latches and macros.
proc clock_network {block ports} {
    set cells {}
    set leaves {}
    set nets {}
    set seen {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
            dict set seen [[$bterm getNet] getName] 1
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_flop $master]} {
                dict set leaves [$inst getName] [$net getName]
                continue
            }
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend nets $next
                }
            }
        }
    }
    return [list $cells $leaves]
}

# Record every instance by name
proc instances {block} {
    set table {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set kind [expr {[physical_only $master] ? "physical" : ([$master isBlock] ? "macro" : ([is_flop $master] ? "flop" : "cell"))}]
        dict set table [$inst getName] [list [$master getName] $x $y [$inst getOrient] $kind]
    }
    return $table
}

proc first_names {names} {
    set shown [lrange $names 0 2]
    return [expr {[llength $names] ? " (first [join $shown {, }])" : ""}]
}

set results {}

proc report_item {name ok detail} {
    lappend ::results [list $name $ok]
    puts [format "disturbed: %-12s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
}

# Read both databases
puts "disturbed: base $::env(BASE_DB), ECO $::env(ECO_DB)"
foreach path [list $::env(BASE_DB) $::env(ECO_DB)] {
    if {![file readable $path]} {
        puts "disturbed: FAIL cannot read $path"
        exit 1
    }
}
set base_block [open_block $::env(BASE_DB)]
set eco_block [open_block $::env(ECO_DB)]
set dbu [$base_block getDbUnitsPerMicron]
set base [instances $base_block]
set eco [instances $eco_block]
lassign [clock_network $base_block $clock_ports] base_clock_cells base_leaves
lassign [clock_network $eco_block $clock_ports] eco_clock_cells eco_leaves
puts "disturbed: [dict size $base_clock_cells] clock tree cells in the base, [dict size $base_leaves] flops and macros on its clock nets"

# Compare instance by instance
foreach group {added removed resized moved} {
    set $group {}
    set physical_$group {}
}
set base_count 0
set disturbed {}
set flop_moves {}
set flop_leaf_changes {}
set flops_added {}
set clock_faults {}
set macro_faults {}
dict for {name record} $base {
    lassign $record master x y orient kind
    set physical [expr {$kind eq "physical"}]
    if {!$physical} {
        incr base_count
    }
    if {![dict exists $eco $name] && $physical} {
        lappend physical_removed $name
        continue
    }
    if {![dict exists $eco $name]} {
        lappend removed $name
        if {[dict exists $base_clock_cells $name]} {
            lappend clock_faults "$name removed"
        }
        if {$kind eq "macro"} {
            lappend macro_faults "$name removed"
        }
        continue
    }
    lassign [dict get $eco $name] eco_master eco_x eco_y eco_orient eco_kind
    set was_resized [expr {$eco_master ne $master}]
    set was_moved [expr {$eco_x != $x || $eco_y != $y || $eco_orient ne $orient}]
    if {$physical} {
        if {$was_resized} {
            lappend physical_resized $name
        }
        if {$was_moved} {
            lappend physical_moved $name
        }
        continue
    }
    if {$was_resized} {
        lappend resized $name
        if {$eco_kind eq "flop" && $kind ne "flop"} {
            lappend flops_added $name
        }
    }
    if {$was_moved} {
        lappend moved $name
    }
    if {$was_resized || $was_moved} {
        dict set disturbed $name 1
        if {[dict exists $base_clock_cells $name]} {
            lappend clock_faults "$name [expr {$was_resized ? "resized to $eco_master" : "moved"}]"
        }
        if {$kind eq "macro"} {
            lappend macro_faults "$name [expr {$was_resized ? "resized" : "moved"}]"
        }
    }
    if {$kind eq "flop"} {
        set distance [expr {(abs($eco_x - $x) + abs($eco_y - $y)) / double($dbu)}]
        lappend flop_moves [list $distance $name]
        if {[dict exists $base_leaves $name] &&
            (![dict exists $eco_leaves $name] || [dict get $eco_leaves $name] ne [dict get $base_leaves $name])} {
            lappend flop_leaf_changes $name
        }
    }
}
dict for {name record} $eco {
    if {[dict exists $base $name]} {
        continue
    }
    set kind [lindex $record 4]
    if {$kind eq "physical"} {
        lappend physical_added $name
        continue
    }
    lappend added $name
    dict set disturbed $name 1
    if {$kind eq "flop"} {
        lappend flops_added $name
    }
    if {$kind eq "macro"} {
        lappend macro_faults "$name added"
    }
}
dict for {name value} $eco_clock_cells {
    if {![dict exists $base_clock_cells $name]} {
        lappend clock_faults "$name added to the clock tree"
    }
}

# Print each figure
if {$base_count == 0} {
    puts "disturbed: FAIL no instances in $::env(BASE_DB)"
    exit 1
}
proc share {number} {
    return [format "%.2f %%" [expr {100.0 * $number / $::base_count}]]
}
puts "disturbed: $base_count instances in the base, physical-only cells (fill, tap, decap) left out"
foreach group {added removed resized moved} {
    set names [set $group]
    puts [format "disturbed: %-8s %6d %8s%s" $group [llength $names] [share [llength $names]] [first_names $names]]
}
foreach group {added removed resized moved} {
    puts [format "disturbed: physical-only cells %-8s %6d" $group [llength [set physical_$group]]]
}

# Judge the ECO
# The limit counts instances added, resized or moved, so removed ones are
# shown beside it.
set count [dict size $disturbed]
report_item share [expr {100.0 * $count / $base_count <= $disturbed_limit_pct}] \
    [format "%d of %d instances added, resized or moved, %s against %.0f %%; %d removed (%s) not counted" \
        $count $base_count [share $count] $disturbed_limit_pct [llength $removed] [share [llength $removed]]]
report_item flops_added [expr {![llength $flops_added]}] "[llength $flops_added] flops added[first_names $flops_added]"
report_item clock_cells [expr {![llength $clock_faults]}] \
    "[llength $clock_faults] of [dict size $base_clock_cells] clock tree cells changed[first_names $clock_faults]"
report_item macros [expr {![llength $macro_faults]}] "[llength $macro_faults] macros changed[first_names $macro_faults]"
set flop_moves [lsort -real -decreasing -index 0 $flop_moves]
lassign [lindex $flop_moves 0] farthest farthest_flop
set far {}
foreach entry $flop_moves {
    if {[lindex $entry 0] > $flop_move_limit_um} {
        lappend far [format "%s %.2f um" [lindex $entry 1] [lindex $entry 0]]
    }
}
set largest [expr {$farthest eq "" || $farthest == 0 ? "no flop moved" : [format "largest flop move %.2f um (%s)" $farthest $farthest_flop]}]
report_item flop_moves [expr {![llength $far] && ![llength $flop_leaf_changes]}] \
    [format "%s against %.0f um, %d over it%s, %d on another clock net%s" $largest $flop_move_limit_um \
        [llength $far] [first_names $far] [llength $flop_leaf_changes] [first_names $flop_leaf_changes]]

# Summarize
set failed {}
foreach result $results {
    if {![lindex $result 1]} {
        lappend failed [lindex $result 0]
    }
}
puts "disturbed: [expr {[llength $results] - [llength $failed]}] passed, [llength $failed] failed"
if {[llength $failed]} {
    puts "disturbed: FAIL [join $failed {, }]"
    exit 1
}
puts "disturbed: PASS"
