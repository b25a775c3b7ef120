# Timing model against the flat block

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source $::env(FLOW_SETUP)

if {![info exists ::env(VIEW_FOLDER)]} {
    puts "model_compare: FAIL no VIEW_FOLDER given"
    exit 1
}
set folder $::env(VIEW_FOLDER)

# Allow 10 ps between the model and the flat block
# On the v10 build of revision A, with the driver's slew on every input, the
# clocked inputs differed by at most 7.2 ps without derates (SS hold of
# resolve_data[70]), which is the model's table interpolation and scalar
# checks. The tolerance stays near the 8 ps hold uncertainty, because the
# block keeps only about 5 ps of hold at FF.
set tolerance_ps 10.0

# Run two sessions a corner
# The model in its wrapper and the flat block are timed in sessions of their
# own, one after the other, so that no more than two sessions run at once.
# This session writes the wrapper, collects the slacks and judges them.
if {![info exists ::env(MODEL_SIDE)]} {
    set started [clock milliseconds]
    set compare_corners [expr {[info exists ::env(MODEL_CORNERS)] ? $::env(MODEL_CORNERS) : {slow fast typical}}]
    puts "model_compare: views $folder, constraints $func_sdc, corners [join $compare_corners {, }]"

    # Check the inputs
    if {![info exists ::env(COMPARE_FOLDER)] || $::env(COMPARE_FOLDER) eq ""} {
        puts "model_compare: FAIL no COMPARE_FOLDER given for the wrapper and the session logs"
        exit 1
    }
    set work $::env(COMPARE_FOLDER)
    set missing {}
    set inputs [list $folder/final.v $folder/final.spef $folder/$design_name.lef $func_sdc]
    foreach corner $compare_corners {
        lappend inputs $folder/${design_name}_$corner.lib
    }
    foreach file $inputs {
        if {![file readable $file] || [file size $file] == 0} {
            lappend missing $file
        }
    }
    if {[llength $missing]} {
        puts "model_compare: FAIL missing file [join $missing {, }]"
        exit 1
    }
    file mkdir $work

    # Write the wrapper from the netlist's port declarations
    set handle [open $folder/final.v]
    set declarations {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[llength $declarations] && [regexp {^\s*\S} $line]} {
            break
        }
    }
    close $handle
    if {![llength $declarations]} {
        puts "model_compare: FAIL no port declarations read from $folder/final.v"
        exit 1
    }
    set wrapper $work/wrapper.v
    set names [lmap item $declarations {lindex $item 2}]
    set handle [open $wrapper w]
    puts $handle "module ${design_name}_wrapper ([join $names {, }]);"
    foreach item $declarations {
        lassign $item direction range name
        puts $handle "  [join [concat $direction $range $name] { }];"
    }
    puts $handle "  $design_name block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
    puts "model_compare: $wrapper holds the model with the [llength $declarations] port declarations of $folder/final.v"

    # Time each corner on each side
    set ::env(MODEL_WRAPPER) $wrapper
    set faults {}
    array set slack {}
    foreach corner $compare_corners {
        foreach side {model flat} {
            set ::env(MODEL_SIDE) $side
            set ::env(MODEL_CORNER) $corner
            set log $work/${side}_$corner.log
            set status [catch {exec openroad -no_init -exit [info script] > $log 2>@1}]
            set handle [open $log]
            set text [read $handle]
            close $handle
            set results 0
            foreach line [split $text \n] {
                if {[regexp {^model_compare: port (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> config name direction setup hold]} {
                    set slack($corner,$side,$config,$name) [list $direction $setup $hold]
                    incr results
                } elseif {[regexp {^model_compare: fault (.*)$} $line -> fault]} {
                    lappend faults "$fault at $corner"
                    puts "model_compare: $corner $side: FAIL $fault"
                } elseif {[string match "model_compare: *" $line]} {
                    puts $line
                }
            }
            if {$status || !$results} {
                lappend faults "the $side session at $corner did not run"
                puts "model_compare: $corner $side: session failed, its last lines follow"
                puts [join [lrange [split [string trim $text] \n] end-15 end] \n]
            }
            puts [format "model_compare: %s %s done after %.0f s, log %s" $corner $side \
                      [expr {([clock milliseconds] - $started) / 1000.0}] $log]
        }
    }
    unset ::env(MODEL_SIDE) ::env(MODEL_CORNER)

    # Name the cause of a difference beyond the tolerance
    # Two causes are beyond what one Liberty arc can hold, so their results
    # are listed and counted but do not fail. Every other cause fails.
    proc cause {name direction check difference} {
        if {$name in $::asynchronous_inputs} {
            return asynchronous
        }
        if {$direction eq "output" && $check eq "hold" && $difference ne "" && $difference > 0} {
            return latest
        }
        if {$difference eq ""} {
            return one_sided
        }
        return arc
    }
    set listed_causes {latest asynchronous}
    array set cause_text {
        one_sided "timed on one side only"
        asynchronous "bounded by set_max_delay -ignore_clock_latency, while the model's arc has the clock latency inside the block taken off"
        latest "the model has one clock-to-output delay for each clock edge, the latest, so hold takes the latest path as well"
        arc "the model's arc differs from the flat block"
    }

    # Compare the slacks port by port
    # The flat block is timed with the constraints' derates, and the model as
    # the chip level times it, with the same derates on every cell including
    # the model. The difference is the model's slack less the flat block's,
    # so a positive figure is an optimistic model. Note that the model's
    # setup and hold arcs hold the derated margins written by views.tcl, so
    # without derates its inputs come out about 15 ps pessimistic at SS.
    set beyond {}
    set compared 0
    foreach corner $compare_corners {
        set keys [lsort -dictionary [array names slack $corner,flat,derated,*]]
        if {![llength $keys]} {
            continue
        }
        puts "model_compare: $corner: slack of the model and of the flat block, and the difference, in ps"
        foreach key $keys {
            set name [lindex [split $key ,] end]
            if {![info exists slack($corner,model,derated,$name)] || ![info exists slack($corner,model,nominal,$name)] \
                    || ![info exists slack($corner,flat,nominal,$name)]} {
                lappend faults "no result for $name at $corner"
                puts "model_compare: $corner $name FAIL missing from a session's results"
                continue
            }
            lassign $slack($key) direction flat(setup) flat(hold)
            lassign $slack($corner,model,derated,$name) - model(setup) model(hold)
            lassign $slack($corner,flat,nominal,$name) - flat_nominal(setup) flat_nominal(hold)
            lassign $slack($corner,model,nominal,$name) - model_nominal(setup) model_nominal(hold)
            foreach check {setup hold} {
                set nominal($check) ""
                set nominal_text($check) "untimed"
                if {$model_nominal($check) ne "none" && $flat_nominal($check) ne "none"} {
                    set nominal($check) [expr {$model_nominal($check) - $flat_nominal($check)}]
                    set nominal_text($check) [format "%+.1f ps" $nominal($check)]
                }
            }
            foreach check {setup hold} {
                incr compared
                set label [format "model_compare: %-7s %-5s %-6s %-23s" $corner $check $direction $name]
                if {$flat($check) eq "none" && $model($check) eq "none"} {
                    puts "$label pass  untimed on both sides"
                    continue
                }
                if {$flat($check) eq "none" || $model($check) eq "none"} {
                    set reason [cause $name $direction $check ""]
                    set verdict [expr {$reason in $listed_causes ? "listed" : "FAIL  "}]
                    puts "$label $verdict model $model($check) flat $flat($check): $reason"
                    lappend beyond [list $corner $check $name $reason ""]
                    continue
                }
                set difference [expr {$model($check) - $flat($check)}]
                set text [format "model %8.1f flat %8.1f difference %+7.1f ps, without derates %s" \
                              $model($check) $flat($check) $difference $nominal_text($check)]
                if {abs($difference) <= $tolerance_ps} {
                    puts "$label pass  $text"
                    continue
                }
                set reason [cause $name $direction $check $difference]
                set verdict [expr {$reason in $listed_causes ? "listed" : "FAIL  "}]
                puts "$label $verdict $text: $reason"
                lappend beyond [list $corner $check $name $reason $difference]
            }
        }
    }

    # Group the results beyond the tolerance by bus and cause
    set groups {}
    foreach item $beyond {
        lassign $item corner check name reason difference
        regsub {\[\d+\]$} $name {[*]} bus
        dict lappend groups [list $corner $check $bus $reason] $difference
    }
    dict for {group differences} $groups {
        lassign $group corner check bus reason
        set numbers [lsearch -all -inline -not $differences ""]
        set range [expr {[llength $numbers] ? [format "%+.1f to %+.1f ps" [tcl::mathfunc::min {*}$numbers] [tcl::mathfunc::max {*}$numbers]] : "one side only"}]
        set verdict [expr {$reason in $listed_causes ? "listed" : "beyond"}]
        puts [format "model_compare: %s %-7s %-5s %-22s %3d ports, %s, %s: %s" $verdict $corner $check $bus [llength $differences] \
                  $range $reason $cause_text($reason)]
    }

    puts [format "model_compare: %d results in %.0f s, tolerance %.1f ps" $compared \
              [expr {([clock milliseconds] - $started) / 1000.0}] $tolerance_ps]
    set counts {}
    foreach reason [concat $listed_causes arc one_sided] {
        dict set counts $reason 0
    }
    foreach item $beyond {
        dict incr counts [lindex $item 3]
    }
    set listed [join [lmap reason $listed_causes {format "%s %d" $reason [dict get $counts $reason]}] {, }]
    set failed [expr {[dict get $counts arc] + [dict get $counts one_sided]}]
    if {[llength $faults] || $failed} {
        puts "model_compare: FAIL $failed results beyond $tolerance_ps ps (arc [dict get $counts arc],\
            one_sided [dict get $counts one_sided]), listed $listed[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
        exit 1
    }
    puts "model_compare: PASS [expr {$compared - [llength $beyond]}] of $compared results within $tolerance_ps ps\
        at [join $compare_corners {, }], listed $listed"
    exit 0
}

# Load one corner
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set corners [list $corner]
set_thread_count [expr {min(4, [info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4)}]
read_physical_views
read_timing_views

# Link the model in its wrapper, or the flat netlist
# A warning here is a port that the model, its abstract and the netlist do
# not share, so it fails the comparison. Taps and fill have no timing view,
# which is expected.
utl::teeStringBegin
if {$side eq "model"} {
    read_lef $folder/$design_name.lef
    read_liberty -corner $corner $folder/${design_name}_$corner.lib
    read_verilog $::env(MODEL_WRAPPER)
    link_design ${design_name}_wrapper
} else {
    read_verilog $folder/final.v
    link_design $design_name
}
foreach warning [regexp -all -inline -line {^\[WARNING [^\n]*} [utl::teeStringEnd]] {
    if {![string match {*ORD-2011*} $warning]} {
        puts "model_compare: fault $warning"
    }
}

# Read the functional constraints with budgets from the clock ports
# Before the clocks are propagated, at_mean_arrival gives the bare clock, so
# every input and output delay counts from the clock edge at its port. The
# clocks are propagated only after the constraints are read.
unset -nocomplain ::clock_tree_built
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Read the parasitics after the loads
# A load set after read_spef is timed wrongly until the SPEF is read again.
if {$side eq "flat"} {
    read_spef $folder/final.spef
}

# Check that every loaded net has parasitics
if {$side eq "flat"} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set listing 0
    set loaded {}
    foreach line [split [utl::redirectStringEnd] \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
            continue
        }
        if {[string match "Found *" $line]} {
            set listing 0
            continue
        }
        set name [string trim $line]
        if {!$listing || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
                + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        puts "model_compare: fault [llength $loaded] loaded drivers without parasitics in $folder/final.spef, [lindex $loaded 0] first"
    }
}

# Report each port's worst setup and hold slack
# The worst path from an input or to an output is taken, because a pin's
# own slack on an unloaded input is not that of any path.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc worst_slack {port option delay} {
    set slacks [lmap end [find_timing_paths $option $port -path_delay $delay] {get_property $end slack}]
    if {![llength $slacks]} {
        return none
    }
    return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}
proc report_ports {config} {
    set started [clock milliseconds]
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::clock_ports} {
            continue
        }
        set direction [get_property $port direction]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        puts "model_compare: port $config $name $direction [worst_slack $port $option max] [worst_slack $port $option min]"
        incr count
    }
    puts [format "model_compare: %s %s: %d ports timed %s in %.0f s" $::corner $::side $count \
              [expr {$config eq "derated" ? "with the constraints' derates" : "without derates"}] \
              [expr {([clock milliseconds] - $started) / 1000.0}]]
}
report_ports derated

# Time again without derates
unset_timing_derate
report_ports nominal
