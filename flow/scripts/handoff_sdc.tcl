# Hand-off constraints

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/icg_liberty.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

# Pick the mode and its project constraints
set mode $::env(VIEW_MODE)
if {[info exists ::env(MODE_SDC)]} {
    set sdc $::env(MODE_SDC)
} elseif {[info exists ${mode}_sdc]} {
    set sdc [set ${mode}_sdc]
} else {
    error "handoff_sdc: $::env(FLOW_SETUP) names no constraints for mode $mode; set MODE_SDC"
}
puts "handoff_sdc: mode $mode from $sdc at corners [join $corners {, }]"

# Read the final database with its extraction
# With several corners loaded, read_spef without -corner leaves every corner
# but the first off its extraction (the mean core_clk arrival at fast came
# out 4.4 ps early in shift mode on the release 1.0 build), so the file is
# read once for each corner.
read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
set spef [file rootname $::env(STAGE_INPUT)].spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
set_wire_models

# Read the project constraints on the built tree
# Every corner of the flow is loaded, so each budget's reference pin is the
# register nearest the mean clock arrival at all of them at once.
set ::clock_tree_built 1
read_constraints $sdc

# Write the constraints as the timer holds them
set folder $::env(VIEW_FOLDER)
file mkdir $folder
set raw $folder/$mode.timer.sdc
write_sdc -no_timestamp $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw

# Join continued lines into one command each
set commands {}
set command ""
foreach line [split [string trimright $text \n] \n] {
    if {[string index $line end] eq "\\"} {
        append command [string trimleft [string range $line 0 end-1]] " "
        continue
    }
    lappend commands "$command[string trimleft $line]"
    set command ""
}

# Replace object lists by single queries
# write_sdc groups several objects as [list [get_ports {a}] [get_ports {b}]], and list is Tcl, not SDC.
set pattern {\[list ((?:\[get_\w+ \{[^{}]*\}\] *)+)\]}
set kept {}
set derates {}
set repeated 0
foreach command $commands {
    while {[regexp -indices $pattern $command whole inner]} {
        set queries [regexp -all -inline {\[(get_\w+) \{([^{}]*)\}\]} [string range $command {*}$inner]]
        set kinds [lsort -unique [lmap {query kind name} $queries {set kind}]]
        if {[llength $kinds] != 1} {
            error "handoff_sdc: a list of several kinds of objects ([join $kinds {, }]) in: $command"
        }
        set names {}
        set width 0
        foreach {query kind name} $queries {
            if {$width + [string length $name] > 90} {
                append names "\n   "
                set width 0
            }
            append names " $name"
            incr width [expr {[string length $name] + 1}]
        }
        set command [string replace $command {*}$whole "\[$kinds {[string range $names 1 end]}\]"]
    }

    # Drop repeated derates
    # Each corner's copy of an SRAM Liberty holds the same cells, so write_sdc gives their derates once a corner.
    if {[string match "set_timing_derate *" $command]} {
        if {[dict exists $derates $command]} {
            incr repeated
            continue
        }
        dict set derates $command 1
    }
    lappend kept $command
}

# Name the register pins that the budgets count from
set references {}
set unreferenced 0
foreach command $kept {
    if {![regexp {^set_(input|output)_delay } $command]} {
        continue
    }
    if {[regexp {\-clock \[get_clocks \{([^{}]*)\}\].* -reference_pin \[get_pins \{([^{}]*)\}\]} $command -> clock pin]} {
        dict lappend references $clock $pin
    } else {
        incr unreferenced
    }
}
if {$unreferenced} {
    error "handoff_sdc: $unreferenced port delays count from a clock edge and not from a register pin, so the budgets would not count from the mean arrival"
}
set lines {}
dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
        error "handoff_sdc: $clock budgets count from [llength $pins] register pins: [join $pins {, }]"
    }
    lappend lines [format "#   %-9s %s" $clock [lindex $pins 0]]
    puts "handoff_sdc: $clock budgets count from [lindex $pins 0]"
}

# Write the hand-off file
# The numbers carry no unit, so the session's units, taken from the cell
# Liberty, are written as set_units for a timer whose libraries differ.
set time_unit "[sta::unit_scale_abbreviation time]s"
set capacitance_unit "[sta::unit_scale_abbreviation capacitance]F"
set output $folder/$mode.sdc
set handle [open $output w]
puts $handle "# $design_name hand-off constraints, $mode mode"
puts $handle "#"
puts $handle "# Written by flow/scripts/handoff_sdc.tcl (OpenROAD write_sdc) from"
puts $handle "# $sdc on $::env(STAGE_INPUT) and its SPEF,"
puts $handle "# with the [join $corners { and }] corners loaded. Port budgets count from the"
puts $handle "# clock arrival at one register clock pin of each clock, the register"
puts $handle "# nearest the mean arrival at every one of these corners:"
puts $handle [join $lines \n]
puts $handle "# Time is in $time_unit and capacitance in $capacitance_unit."
puts $handle "set_units -time $time_unit -capacitance $capacitance_unit"
if {[string match "#*" [lindex $kept 0]] && [lindex $kept 1] eq "# Created by write_sdc"} {
    set kept [lrange $kept 3 end]
}
foreach command $kept {
    puts $handle $command
}
close $handle
puts "handoff_sdc: wrote $output, [llength $kept] commands and comments, $repeated repeated derates left out"
