# Clock skew and insertion delay check

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source $::env(FLOW_SETUP)
source [file dirname $::env(FLOW_SETUP)]/clock.tcl

# Run one session a corner
# With several corners loaded in one session, a gated or generated clock can
# take its latency from another corner. Each corner is therefore timed in a
# session of its own, started from here, and this session collects the
# figures.
if {![info exists ::env(CLOCK_CORNER)]} {
    set started [clock milliseconds]

    # Take the flow's corners and typical, unless CLOCK_CORNERS names others
    set check_corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : [concat $corners typical]}]
    set ::env(CLOCK_THREADS) [expr {max(1, 4 / [llength $check_corners])}]
    puts "clock_skew: $::env(DB), corners [join $check_corners {, }], one session a corner, [expr {$::env(CLOCK_THREADS) * [llength $check_corners]}] threads in all"
    if {![file readable $::env(DB)]} {
        puts "clock_skew: FAIL cannot read $::env(DB)"
        exit 1
    }

    # Start the corners together
    set sessions {}
    foreach corner $check_corners {
        set ::env(CLOCK_CORNER) $corner
        lappend sessions $corner [open |[list openroad -no_init -exit [info script] 2>@1] r]
    }
    unset ::env(CLOCK_CORNER)

    # Collect each corner's figures
    set faults {}
    set rows {}
    foreach {corner pipe} $sessions {
        set log [read $pipe]
        set status 0
        if {[catch {close $pipe}]} {
            set status 1
        }
        set measured 0
        foreach line [split $log \n] {
            if {[regexp {^clock_skew: figures (\S+) (\S+) (.*)$} $line -> name arrival numbers]} {
                lappend rows [list $name $arrival {*}$numbers]
                set measured 1
            } elseif {[regexp {^clock_skew: fault (.*)$} $line -> fault]} {
                lappend faults "$fault at $corner"
                puts "clock_skew: $corner: $fault"
            } elseif {[string match "clock_skew: *" $line]} {
                puts $line
            }
        }
        if {$status || !$measured} {
            lappend faults "$corner did not run"
            puts "clock_skew: $corner: session failed, its last lines follow"
            puts [join [lrange [split [string trim $log] \n] end-15 end] \n]
        }
        puts [format "clock_skew: %s done after %.0f s" $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
    }

    # Print the table and judge it
    puts "clock_skew: arrivals in ps from the core_clk port, rising edges, limits $clock_skew_limit_ps ps skew and $clock_insertion_limit_ps ps insertion over the flops"
    puts "clock_skew: the last four columns add the SRAM clock pins to the flops"
    puts [format "clock_skew: %-8s %-6s %6s %9s %9s %7s %7s %9s %9s %7s" \
        corner arrival flops earliest insertion skew pins earliest insertion skew]
    foreach row $rows {
        lassign $row name arrival flops earliest latest macros macro_earliest macro_latest
        set skew [expr {$latest - $earliest}]
        set macro_skew [expr {max($latest, $macro_latest) - min($earliest, $macro_earliest)}]
        puts [format "clock_skew: %-8s %-6s %6d %9.1f %9.1f %7.1f %7d %9.1f %9.1f %7.1f" $name $arrival \
            $flops $earliest $latest $skew $macros [expr {min($earliest, $macro_earliest)}] \
            [expr {max($latest, $macro_latest)}] $macro_skew]
        set skew_ok [expr {$skew <= $clock_skew_limit_ps}]
        set insertion_ok [expr {$latest <= $clock_insertion_limit_ps}]
        puts [format "clock_skew: %-8s %-6s skew      %-4s %.1f ps" $name $arrival [expr {$skew_ok ? "pass" : "FAIL"}] $skew]
        puts [format "clock_skew: %-8s %-6s insertion %-4s %.1f ps" $name $arrival [expr {$insertion_ok ? "pass" : "FAIL"}] $latest]
        if {!$skew_ok} {
            lappend faults [format "skew %.1f ps at %s %s" $skew $name $arrival]
        }
        if {!$insertion_ok} {
            lappend faults [format "insertion %.1f ps at %s %s" $latest $name $arrival]
        }
    }
    puts [format "clock_skew: %d corners in %.0f s" [llength $check_corners] [expr {([clock milliseconds] - $started) / 1000.0}]]
    if {[llength $faults]} {
        puts "clock_skew: FAIL [join $faults {; }]"
        exit 1
    }
    puts "clock_skew: PASS"
    exit 0
}

# Load one corner
set corner $::env(CLOCK_CORNER)
set corners [list $corner]
set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]

# Find the threshold voltages in use
# An ECO can bring in SLVT cells, which must have their Liberty read too.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(DB)
set found_vts {}
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    if {[regexp {_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict set found_vts $vt 1
    }
}
odb::dbDatabase_destroy $scan_db
set place_vts {}
foreach vt {R L SL} {
    if {[dict exists $found_vts $vt]} {
        lappend place_vts $vt
    }
}

read_physical_views
read_timing_views
read_db $::env(DB)
set block [ord::get_db_block]

# Check that every logic cell has a timing view
set unlinked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        continue
    }
    dict set unlinked [$master getName] 1
}
foreach name [dict keys $unlinked] {
    if {[llength [get_lib_cells -quiet */$name]]} {
        dict unset unlinked $name
    }
}
if {[dict size $unlinked]} {
    puts "clock_skew: fault no timing view for [join [dict keys $unlinked] {, }]"
}

# Read the constraints with propagated clocks
set ::clock_tree_built 1
read_constraints $func_sdc

# Trace the core clock network
# The walk goes through buffers, inverters and clock gates, and stops at
# flops, latches and macros.
set port_net [[$block findBTerm core_clk] getNet]
set tree_cells 0
set gates 0
set largest_fanout 0
set port_sinks 0
set flop_sinks 0
set dummy_loads 0
set nets [list $port_net]
set seen [dict create [$port_net getName] 1]
set clock_drivers [list core_clk]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
            if {$net eq $port_net} {
                incr port_sinks
            }
            if {![[$inst getMaster] isBlock]} {
                incr flop_sinks
            }
            continue
        }
        if {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            incr gates
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            incr tree_cells
        }
        set driven 0
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {![$output isOutputSignal] || $next eq "NULL"} {
                continue
            }
            set driven 1
            if {![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend nets $next
                lappend clock_drivers [string map {\\ {}} [$inst getName]/[[$output getMTerm] getName]]
            }
        }
        if {!$driven} {
            incr dummy_loads
        }
    }
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
}
set unpropagated {}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        lappend unpropagated [get_name $clock]
    }
}
puts "clock_skew: $corner: core_clk tree of $tree_cells buffers and inverters ($dummy_loads of them dummy loads) and $gates clock gates, largest fanout $largest_fanout"

# Refuse ideal clocks
# An untreed clock read as propagated still gives arrivals at every flop, so
# the tree must be present in the database as well.
if {[llength $unpropagated]} {
    puts "clock_skew: fault ideal clocks [join $unpropagated {, }]"
}
if {$tree_cells - $dummy_loads == 0 || $port_sinks > 0} {
    puts "clock_skew: fault no clock tree on core_clk ([expr {$tree_cells - $dummy_loads}] driving buffers, $port_sinks sinks on the port net)"
}

# Read the corner's SPEF (SPEF_SLOW and so on) or estimate the parasitics
# Dummy loads and unused inputs drive no net, so only the clock network's
# drivers must be annotated.
set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
    read_spef $::env($spef_variable)
    puts "clock_skew: $corner: parasitics from $::env($spef_variable)"
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set unannotated {}
    foreach line [split [utl::redirectStringEnd] \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            dict set unannotated [string map {\\ {}} $name] 1
        }
    }
    set missing 0
    foreach driver $clock_drivers {
        if {[dict exists $unannotated $driver]} {
            incr missing
        }
    }
    if {$missing} {
        puts "clock_skew: fault $missing of [llength $clock_drivers] clock nets without parasitics"
    }
} else {
    set_wire_models
    estimate_parasitics -placement
    puts "clock_skew: $corner: parasitics estimated from placement, no $spef_variable given"
}

# Report the delay into the tree
# The SDC's driving cell on core_clk adds its delay on the port net, and it
# is counted in every arrival below.
set root_late 0.0
set root_early 1e30
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set root_late [expr {max($root_late, [get_property $pin arrival_max_rise])}]
        set root_early [expr {min($root_early, [get_property $pin arrival_min_rise])}]
    }
}
puts [format "clock_skew: %s: %.1f ps late and %.1f ps early at the loads of the core_clk port" $corner $root_late $root_early]

# Collect the clock pins
set macro_names {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [$inst getName] 1
        foreach name $clock_macro_pins {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend macro_pins [get_pins [$inst getName]/$name]
            }
        }
    }
}
set flop_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $macro_names [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        lappend flop_pins $pin
    }
}
puts "clock_skew: $corner: [llength $flop_pins] core_clk flops, [llength $macro_pins] macro clock pins"
if {![llength $flop_pins]} {
    puts "clock_skew: fault no core_clk flops found"
} elseif {[llength $flop_pins] != $flop_sinks} {
    puts "clock_skew: fault [llength $flop_pins] flops timed on core_clk, but $flop_sinks on its nets"
}

# Measure the arrivals, late and early
# A pin that no clock reaches reports an arrival of zero, so it is counted
# apart.
proc arrival_range {pins property} {
    set earliest 1e30
    set latest -1e30
    set first ""
    set last ""
    set unclocked 0
    foreach pin $pins {
        set arrival [get_property $pin $property]
        if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival]} {
            incr unclocked
            continue
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set first [get_full_name $pin]
        }
        if {$arrival > $latest} {
            set latest $arrival
            set last [get_full_name $pin]
        }
    }
    return [list $earliest $latest $first $last $unclocked]
}

foreach {arrival property} {late arrival_max_rise early arrival_min_rise} {
    lassign [arrival_range $flop_pins $property] earliest latest first last unclocked
    lassign [arrival_range $macro_pins $property] macro_earliest macro_latest macro_first macro_last macro_unclocked
    if {$unclocked || $macro_unclocked} {
        puts "clock_skew: fault $unclocked flops and $macro_unclocked macro clock pins not reached by a clock ($arrival)"
    }
    puts [format "clock_skew: %s: %s earliest flop %.1f ps (%s), latest %.1f ps (%s)" \
        $corner $arrival $earliest $first $latest $last]
    puts [format "clock_skew: %s: %s earliest macro pin %.1f ps (%s), latest %.1f ps (%s)" \
        $corner $arrival $macro_earliest $macro_first $macro_latest $macro_last]
    puts [format "clock_skew: figures %s %s %d %.2f %.2f %d %.2f %.2f" $corner $arrival \
        [llength $flop_pins] $earliest $latest [llength $macro_pins] $macro_earliest $macro_latest]
}
