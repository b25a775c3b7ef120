# Hand-off constraint read-back

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/icg_liberty.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)
package require json

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set folder $::env(VIEW_FOLDER)
set label "$mode at $corner"
set tolerance 1.0
set failures {}
set started [clock seconds]

proc fail {item text} {
    lappend ::failures $item
    puts [format "sdc_readback: %-11s FAIL %s" $item $text]
}

proc pass {item text} {
    puts [format "sdc_readback: %-11s pass %s" $item $text]
}

proc finish {} {
    if {[llength $::failures]} {
        puts "sdc_readback: FAIL [join [lsort -unique $::failures] {, }] ($::label)"
        exit 1
    }
    puts "sdc_readback: PASS ($::label)"
    exit 0
}

proc progress {text} {
    puts [format "sdc_readback: %s after %d s" $text [expr {[clock seconds] - $::started}]]
}

# Find the inputs
set netlist $folder/final.v
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$folder/final.spef"}]
set handoff [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$folder/$mode.sdc"}]
if {[info exists ::env(MODE_SDC)]} {
    set project $::env(MODE_SDC)
} elseif {[info exists ${mode}_sdc]} {
    set project [set ${mode}_sdc]
} else {
    set project "(no constraints for mode $mode in $::env(FLOW_SETUP))"
}
set report [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : ""}]
set inputs [list $netlist $spef $handoff $project]
if {$report ne ""} {
    if {![info exists ::env(SIGNOFF_DB)]} {
        fail files "SIGNOFF_REPORT is given without SIGNOFF_DB, the database that the sign-off ran on"
    }
    lappend inputs $report [expr {[info exists ::env(SIGNOFF_DB)] ? $::env(SIGNOFF_DB) : ""}]
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail files "missing or empty: $file"
    }
}
if {[llength $failures]} {
    finish
}
puts "sdc_readback: $label, netlist $netlist, parasitics $spef"

# Read the netlist at one corner
read_physical_views
set corners [list $corner]
read_timing_views
read_verilog $netlist
link_design $design_name
read_spef -corner $corner $spef
progress "netlist and parasitics read"

# Keep the timer's checks as the sign-off has them
# Recovery, removal and clock gating checks count in the sign-off's worst
# slacks. They are the timer's defaults and are set here so that a changed
# default cannot move the comparison.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Measure a slack in ps, or none
proc slack {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return $value
}

# Measure the worst slacks, those of every port and those of every SRAM's outputs
proc measure {} {
    set figures [dict create setup [slack [sta::worst_slack -max]] hold [slack [sta::worst_slack -min]]]
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set figures ports [get_full_name $port] \
            [list [slack [get_property $port slack_max]] [slack [get_property $port slack_min]]]
    }
    foreach master $::macro_masters {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            set worst {setup none hold none}
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                foreach side {setup hold} value [list [get_property $pin slack_max] [get_property $pin slack_min]] {
                    set value [slack $value]
                    set least [dict get $worst $side]
                    if {$value ne "none" && ($least eq "none" || $value < $least)} {
                        dict set worst $side $value
                    }
                }
            }
            dict set figures macros [get_full_name $cell] [dict values $worst]
        }
    }
    return $figures
}

# List the constraints as the timer holds them
# Each reference pin is set aside and returned by clock, so that two files
# that count from different registers still compare line by line.
proc held {} {
    set handle [file tempfile path sdc_readback.sdc]
    close $handle
    write_sdc -no_timestamp $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    file delete $path
    set commands {}
    set references {}
    set command ""
    foreach line [split $text \n] {
        if {[string index $line end] eq "\\"} {
            append command [string trimleft [string range $line 0 end-1]] " "
            continue
        }
        set command "$command[string trimleft $line]"
        if {[regexp {\-clock \[get_clocks \{([^{}]*)\}\].* -reference_pin \[get_pins \{([^{}]*)\}\]} $command -> clock pin]} {
            dict set references $clock $pin 1
            regsub { -reference_pin \[get_pins \{[^{}]*\}\]} $command { -reference_pin REGISTER} command
        }
        if {$command ne "" && ![string match "#*" $command]} {
            lappend commands $command
        }
        set command ""
    }
    dict for {clock pins} $references {
        dict set references $clock [dict keys $pins]
    }
    return [list [lsort $commands] $references]
}

# Time the hand-off file alone
# It is read before anything else defines a command, so that a line that
# needs the sign-off's helper fails here as it would at the chip level.
if {[catch {read_constraints $handoff} message]} {
    fail handoff $message
    finish
}
if {[info commands at_mean_arrival] ne ""} {
    fail handoff "$handoff defines at_mean_arrival, so it sources the sign-off's helper"
} else {
    pass handoff "$handoff reads without a warning and without the sign-off's helper"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
lassign [held] written_commands written_references
set written [measure]
progress "hand-off file timed, clocks [join $clocks {, }]"

# Time the project constraints in the same session
# clear_sta removes every constraint and keeps the netlist, so the
# extraction is read again.
sta::clear_sta
read_spef -corner $corner $spef
set ::clock_tree_built 1
if {[catch {read_constraints $project} message]} {
    fail project $message
    finish
}
lassign [held] reference_commands reference_references
set reference [measure]
progress "project constraints timed"

# Compare the constraints line by line
proc unmatched {commands others} {
    set counts {}
    foreach command $others {
        dict incr counts $command
    }
    set left {}
    foreach command $commands {
        if {[dict exists $counts $command] && [dict get $counts $command] > 0} {
            dict incr counts $command -1
        } else {
            lappend left $command
        }
    }
    return $left
}
set only_written [unmatched $written_commands $reference_commands]
set only_reference [unmatched $reference_commands $written_commands]
set registers {}
dict for {clock pins} $written_references {
    set other [expr {[dict exists $reference_references $clock] ? [dict get $reference_references $clock] : "none"}]
    lappend registers "$clock from [join $pins {, }] (project constraints at $corner: [join $other {, }])"
}
if {[llength $only_written] || [llength $only_reference]} {
    fail constraints "hand-off lines not in the project constraints: [llength $only_written], project lines not in\
        the hand-off: [llength $only_reference]; [join [lrange [concat $only_written $only_reference] 0 3] { | }]"
} else {
    pass constraints "[llength $written_commands] lines as the timer holds them, the same but for the registers counted from"
}
puts "sdc_readback: registers [join $registers {; }]"

# Compare two slacks within the tolerance
proc differ {a b} {
    if {$a eq "none" || $b eq "none"} {
        return [expr {$a ne $b}]
    }
    return [expr {abs($a - $b) > $::tolerance}]
}

proc show {value} {
    return [expr {$value eq "none" ? "none" : [format "%+.2f ps" $value]}]
}

# Compare the worst slacks
set text {}
set off 0
foreach side {setup hold} {
    set a [dict get $written $side]
    set b [dict get $reference $side]
    lappend text "$side [show $a] against [show $b]"
    if {[differ $a $b]} {
        set off 1
    }
}
if {$off} {
    fail worst "hand-off against project constraints: [join $text {, }]"
} else {
    pass worst "hand-off against project constraints: [join $text {, }]"
}

# Compare every port and every SRAM
# A port's slack also moves with the register that its budget counts from,
# by that register's latency and by the clock path it shares with the port's
# own register, so a failure names the registers when the files differ in them.
set same_registers [expr {$written_references eq $reference_references}]
foreach {item kind} {ports port macros SRAM} {
    set names [dict keys [dict get $reference $item]]
    set missing [lmap name $names {expr {[dict exists $written $item $name] ? [continue] : $name}}]
    set mismatched {}
    set listed {}
    set largest {0.0 none}
    foreach name $names {
        if {![dict exists $written $item $name]} {
            continue
        }
        foreach side {setup hold} a [dict get $written $item $name] b [dict get $reference $item $name] {
            if {[differ $a $b]} {
                dict set mismatched $name 1
                lappend listed "$name $side [show $a] against [show $b]"
            }
            if {$a ne "none" && $b ne "none" && abs($a - $b) > [lindex $largest 0]} {
                set largest [list [expr {abs($a - $b)}] "$name $side"]
            }
        }
    }
    set text "[llength $names] ${kind}s, setup and hold equal"
    if {[lindex $largest 0] > 0} {
        set text [format "%d %ss, largest difference %.3f ps (%s)" [llength $names] $kind {*}$largest]
    }
    if {![llength $names]} {
        fail $item "no $kind to compare"
    } elseif {[llength $missing]} {
        fail $item "[llength $missing] of [llength $names] ${kind}s not timed with the hand-off: [lrange $missing 0 4]"
    } elseif {[dict size $mismatched]} {
        set note [expr {$item eq "ports" && !$same_registers ? " (the files count from different registers)" : ""}]
        fail $item "[dict size $mismatched] of [llength $names] ${kind}s differ by more than $tolerance ps$note:\
            [join [lrange $listed 0 4] {; }]"
    } else {
        pass $item $text
    }
}

# Compare with the sign-off's figures
# The report must come from a sign-off run of the database that the views
# were written from, which its list of input hashes shows. The sign-off
# names its corners by their Liberty tags (SS and FF).
if {$report eq ""} {
    puts "sdc_readback: signoff     not compared, no SIGNOFF_REPORT given"
} else {
    set handle [open $report]
    set data [json::json2dict [read $handle]]
    close $handle
    set hash [lindex [exec sha256sum $::env(SIGNOFF_DB)] 0]
    set found 0
    if {[dict exists $data inputs]} {
        dict for {name value} [dict get $data inputs] {
            if {$value eq $hash} {
                set found 1
            }
        }
    }
    if {!$found} {
        fail signoff "$report holds no input with the hash of $::env(SIGNOFF_DB)"
    }
    set text {}
    foreach side {setup hold} {
        set figure ${side}_slack_${mode}_$corner_tag($corner)_ns
        if {![dict exists $data figures $figure]} {
            fail signoff "$report has no figure $figure"
            continue
        }
        set value [expr {[dict get $data figures $figure] * 1000.0}]
        set a [dict get $written $side]
        lappend text "$side [show $a] against [show $value] (project constraints [show [dict get $reference $side]])"
        if {[differ $a $value]} {
            fail signoff "hand-off $side [show $a], sign-off $figure [show $value]"
        }
    }
    if {"signoff" ni $failures} {
        pass signoff "hand-off against sign-off: [join $text {, }]"
    }
}
finish
