# Flow checks that stop a stage

# Names that a verbose check_setup lists
proc listed_names {log} {
    set names {}
    foreach line [split $log \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

# Fail on an unconstrained endpoint or any other setup problem
# The asynchronous inputs have no input delay, because their set_max_delay
# bounds them instead. check_setup lists the endpoints that only such a bound
# reaches as unconstrained, so each one listed must have a timed path.
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose -multiple_clock -no_output_delay -loops -generated_clocks
    set log [string trim [utl::redirectStringEnd]]
    if {$log ne ""} {
        error "check: check_setup is not clean:\n$log"
    }

    # Allow no unclocked register but the spare flops, whose clocks are tied
    utl::redirectStringBegin
    check_setup -verbose -no_clock
    set unclocked {}
    set spares 0
    foreach pin [listed_names [utl::redirectStringEnd]] {
        if {[string match $::spare_prefix\_*_flop/CLK $pin]} {
            incr spares
        } else {
            lappend unclocked $pin
        }
    }
    if {[llength $unclocked]} {
        error "check: [llength $unclocked] unclocked register pins, first [lrange $unclocked 0 9]"
    }

    utl::redirectStringBegin
    check_setup -verbose -no_input_delay
    set undelayed {}
    foreach port [listed_names [utl::redirectStringEnd]] {
        if {$port ni $::asynchronous_inputs} {
            lappend undelayed $port
        }
    }
    if {[llength $undelayed]} {
        error "check: inputs without an input delay: [join $undelayed {, }]"
    }

    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set listed [listed_names [utl::redirectStringEnd]]
    set endpoints {}
    foreach name $listed {
        if {[string first / $name] < 0} {
            lappend endpoints [get_ports $name]
        } else {
            lappend endpoints [get_pins $name]
        }
    }
    set timed {}
    if {[llength $endpoints]} {
        foreach path [find_timing_paths -to $endpoints -path_delay max -group_path_count [llength $endpoints] \
                          -endpoint_path_count 1] {
            dict set timed [get_full_name [get_property $path endpoint]] 1
        }
    }
    set unconstrained {}
    foreach name $listed {
        if {![dict exists $timed [string map {\\ {}} $name]] && ![dict exists $timed $name]} {
            lappend unconstrained $name
        }
    }
    if {[llength $unconstrained]} {
        error "check: [llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
    }
    puts "check: check_setup clean, [llength $listed] endpoints timed by set_max_delay alone from [join $::asynchronous_inputs {, }], $spares spare flops unclocked"
}

# Fail on a macro that overlaps another, lies off the grid or leaves the core
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] &&
                [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
                lappend faults "$name overlaps a hard placement blockage"
            }
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "check: illegal macros:\n[join $faults \n]"
    }
    puts "check: [llength $macros] macros placed, inside the core, on grid, without overlap"
}

# Fail on an instance supply pin that is not on a supply net
# Before placement, cells off the rows are left out of the grid check.
proc check_supply {nets {stage placed}} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "check: [llength $loose] supply pins not on a supply net, first [lrange $loose 0 9]"
    }
    foreach net $nets {
        set options {}
        if {$stage eq "floorplan"} {
            set options -floorplanning
        }
        if {[catch {check_power_grid -net $net {*}$options} message] || $message == 0} {
            error "check: power grid of $net is not connected: $message"
        }
    }
    puts "check: every supply pin connected, grid of [join $nets { and }] connected"
}

# Check that every cell drives a load
# Spares and tie cells are the only cells whose outputs may all be unloaded.
# Cells without a signal output (taps, fill) are left out.
proc check_loads {} {
    set unloaded {}
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                incr loaded
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loaded
                    break
                }
            }
        }
        if {!$outputs || $loaded} {
            continue
        }
        if {[string match $::spare_prefix\_* [$inst getName]]} {
            incr spares
        } elseif {![string match TIE* [[$inst getMaster] getName]]} {
            lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[llength $unloaded]} {
        error "check: [llength $unloaded] cells drive no load: [join [lrange $unloaded 0 9] {, }]"
    }
    puts "check: every cell drives a load but $spares spares"
}
