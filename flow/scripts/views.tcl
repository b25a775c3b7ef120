# Hand-off views

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/spares.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

# Load one corner only
# With several corners loaded, the fast model takes the slow clock-to-output
# delays and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set folder $::env(VIEW_FOLDER)
file mkdir $folder

# Measure the input slews in a session of their own
# A driving cell can't be taken off again once the constraints are read, so
# the slew that the BUFx2 driver gives each input is measured by a second run
# of this script and read back as set_input_transition lines.
set slew_sdc $folder/slews_$corner.sdc
if {![info exists ::env(VIEW_SLEWS)]} {
    file delete $slew_sdc
    set slew_log $folder/slews_$corner.log
    set ::env(VIEW_SLEWS) $slew_sdc
    if {[catch {exec openroad -no_init -exit [info script] > $slew_log 2>@1}]} {
        error "views: the slew session of $corner failed, see $slew_log"
    }
    unset ::env(VIEW_SLEWS)
    if {![file readable $slew_sdc]} {
        error "views: the slew session of $corner wrote no $slew_sdc, see $slew_log"
    }
}

read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
set ::clock_tree_built 1
set_wire_models

# Write the driver's slew at every input
if {[info exists ::env(VIEW_SLEWS)]} {
    read_sdc $func_sdc
    set handle [open $::env(VIEW_SLEWS).part w]
    set count 0
    foreach port [get_ports -filter "direction==input" *] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach delay {max min} {
                set slew [get_property $port slew_${delay}_$edge]
                if {![string is double -strict $slew]} {
                    error "views: no $delay $edge slew at $name"
                }
                puts $handle [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $delay $slew $name]
            }
        }
        incr count
    }
    close $handle
    if {!$count} {
        error "views: no input port found"
    }
    file rename -force $::env(VIEW_SLEWS).part $::env(VIEW_SLEWS)
    puts "views: $::env(VIEW_SLEWS), slews of $count inputs at $corner from the drivers of $func_sdc"
    exit
}

# Read the constraints without port drivers and loads
# write_timing_model counts an input's driving cell into every arc of the
# model and a port load into the clock-to-output delays, while the chip level
# brings its own. set_drive 0 does not take a driving cell away (on revision
# A's final database the scan_enable input kept its 18.5 ps at SS with it), so
# the model is written from a copy of the mode's constraints without its
# set_driving_cell and set_load lines, and with the driver's slew instead.
set handle [open $func_sdc]
set lines [split [read $handle] \n]
close $handle
set kept {}
array set dropped {set_driving_cell 0 set_load 0}
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_load)\M} $line -> command]} {
        if {[string match {*\\} $line]} {
            error "views: a $command line of $func_sdc continues on the next line"
        }
        incr dropped($command)
        continue
    }
    lappend kept $line
}
foreach command {set_driving_cell set_load} {
    if {!$dropped($command)} {
        error "views: no $command line in $func_sdc"
    }
}
set handle [open $slew_sdc]
set slews [read $handle]
close $handle
set model_sdc $folder/model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
puts -nonewline $handle $slews
close $handle
read_sdc $model_sdc
file delete $model_sdc
puts "views: $func_sdc read without its $dropped(set_driving_cell) set_driving_cell and $dropped(set_load) set_load lines,\
    with the input slews of $slew_sdc"

# Write the timing model of this corner
set library $folder/${design_name}_$corner.lib
write_timing_model -scene $corner -library_name ${design_name}_$corner $library

# Measure the derated check margins
# write_timing_model leaves the derates out of the setup and hold arcs, which
# makes the model up to about 20 ps optimistic at SS. Each clocked input is
# timed here from a zero input delay without clock uncertainty, and its setup
# margin (period less slack) and hold margin (less slack) replace the arc's
# values. The asynchronous inputs keep the writer's arcs. Note that each
# find_timing_paths call here prints STA-1010 (no common period of core_clk
# and ring_clk) once, even from a core_clk input. The margins still agree
# with the flat block within 3 ps (scripts/model_compare.tcl).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set clocked {}
foreach port [get_ports -filter "direction==input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $asynchronous_inputs} {
        continue
    }
    set path [find_timing_paths -from $port -path_delay max]
    if {![llength $path]} {
        continue
    }
    set clock [get_property $path endpoint_clock]
    set_input_delay 0 -clock $clock $port
    lappend clocked $port
}
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
}
array set margin {}
foreach port $clocked {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_from $port -path_delay max]
        if {[llength $path]} {
            set clock [get_property $path endpoint_clock]
            set source [get_full_name [lindex [get_property $clock sources] 0]]
            set margin($name,$source,setup,$edge) [expr {[get_property $clock period] - [get_property $path slack]}]
        }
        set path [find_timing_paths -${edge}_from $port -path_delay min]
        if {[llength $path]} {
            set source [get_full_name [lindex [get_property [get_property $path endpoint_clock] sources] 0]]
            set margin($name,$source,hold,$edge) [expr {-[get_property $path slack]}]
        }
    }
}

# Write the margins over the check arcs
set handle [open $library]
set lines [split [read $handle] \n]
close $handle
set pin ""
set check ""
set edge ""
set related ""
set patched {}
set changes {}
set missing {}
set rewritten {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set check ""
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
        set check ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$check ne "" && $pin ni $asynchronous_inputs \
                  && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head value tail]} {
        if {![info exists margin($pin,$related,$check,$edge)]} {
            lappend missing "$pin $check $edge to $related"
        } else {
            set line [format "%s%.5f%s" $head $margin($pin,$related,$check,$edge) $tail]
            lappend changes [expr {$margin($pin,$related,$check,$edge) - $value}]
            lappend patched $pin,$related,$check,$edge
        }
    }
    lappend rewritten $line
}
if {[llength $missing]} {
    error "views: no derated margin measured for [llength $missing] check values, [lindex $missing 0] first"
}
set unused [llength [lmap key [array names margin] {expr {$key in $patched ? [continue] : $key}}]]
if {![llength $changes] || $unused} {
    error "views: [llength $changes] check values of $library set, $unused measured margins without an arc"
}
set handle [open $library w]
puts -nonewline $handle [join $rewritten \n]
close $handle
puts [format "views: %s, %d check values of %d inputs set to the derated margins, %+.1f to %+.1f ps from the writer's" \
          $library [llength $changes] [llength $clocked] [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes]]

# Write the abstract and the spare list once
# The constraints of both modes are written by flow/scripts/handoff_sdc.tcl.
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $folder/$design_name.lef
    puts "views: $folder/$design_name.lef"

    # Read the functions of the used spares
    set functions {}
    if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
        set handle [open $::env(USED_SPARES)]
        foreach line [split [read $handle] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {![regexp {^(\S+)\s+(\S.*)$} $line -> name function]} {
                error "views: no function in the line '$line' of $::env(USED_SPARES)"
            }
            dict set functions $name $function
        }
        close $handle
    }

    # Write the spare cell list
    # A spare is used when its output drives a load. The tie cell always
    # drives its group's inputs, so only a port or an input of a cell other
    # than a spare counts for it. A function with a comma or a quote is quoted.
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set handle [open $folder/spares.csv w]
    puts $handle "instance,master,x_um,y_um,orientation,use,function"
    set used 0
    foreach inst [spare_instances] {
        set tie [expr {[[$inst getMaster] getName] eq $spare_tie}]
        set use unused
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set use used
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && !($tie && [string match ${spare_prefix}_* [[$other getInst] getName]])} {
                    set use used
                }
            }
        }
        if {$use eq "used"} {
            incr used
        }
        set function [expr {[dict exists $functions [$inst getName]] ? [dict get $functions [$inst getName]] : ""}]
        if {[regexp {[,"]} $function]} {
            set function "\"[string map {\" \"\"} $function]\""
        }
        lassign [$inst getLocation] x y
        puts $handle [format "%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] $use $function]
    }
    close $handle
    puts "views: $folder/spares.csv, [llength [spare_instances]] spare cells, $used used"
}
