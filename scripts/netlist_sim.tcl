# Netlist simulation procedures

set kit_model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set own_model_file [file join [file dirname [info script]] netlist_cells.v]
set cell_bench_file [file join [file dirname [info script]] netlist_cells_tb.sv]
set macro_model_dir models

proc fail {message} {
    puts "$::sim_tag: FAIL $message"
    exit 1
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Read a database, leaving out physical-only cells
# Taps, fill and decap have no signal pin and no simulation model, so they
# are removed from the copy in memory before the netlist is written.
proc read_sim_database {path} {
    require_file $path
    if {[catch {read_db $path} message]} {
        fail "cannot read $path: $message"
    }
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set signal 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

proc write_sim_netlist {path} {
    if {[catch {write_verilog $path} message]} {
        fail "cannot write $path: $message"
    }
}

# Split a Verilog file into its modules and primitives by name
proc read_definitions {path} {
    set text [read_text $path]
    set definitions [dict create]
    foreach keyword {module primitive} {
        set start 0
        while {[regexp -indices -start $start -line -- "^$keyword\\s+(\\w+)" $text match name]} {
            set finish [string first "end$keyword" $text [lindex $match 1]]
            if {$finish < 0} {
                fail "no end$keyword after [string range $text {*}$name] in $path"
            }
            set finish [expr {$finish + [string length "end$keyword"] - 1}]
            dict set definitions [string range $text {*}$name] [string range $text [lindex $match 0] $finish]
            set start $finish
        }
    }
    return $definitions
}

# Put together the models of a list of cells
# The kit ships RVT models only, so an LVT or SLVT cell gets a renamed copy
# of its RVT model. Own models take precedence over the kit's unless
# use_own is 0.
proc cell_models {names use_own} {
    if {![info exists ::kit_definitions]} {
        set ::kit_definitions [dict create]
        foreach file [lsort [glob $::kit_model_dir/asap7sc7p5t_*_RVT_*.v]] {
            set ::kit_definitions [dict merge $::kit_definitions [read_definitions $file]]
        }
    }
    set kit $::kit_definitions
    set own [expr {$use_own ? [read_definitions $::own_model_file] : [dict create]}]

    set bodies {}
    set missing {}
    set ::own_count 0
    foreach name $names {
        set base [regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t_R}]
        if {[dict exists $own $base]} {
            set body [dict get $own $base]
            incr ::own_count
        } elseif {[dict exists $kit $base]} {
            set body [dict get $kit $base]
        } else {
            lappend missing $name
            continue
        }
        lappend bodies [regsub "^module\\s+$base\\M" $body "module $name"]
    }
    if {[llength $missing] > 0} {
        fail "no simulation model for [join $missing {, }]"
    }

    # Add the primitives and modules that the cells instantiate
    set support [dict create]
    foreach definitions [list $own $kit] {
        dict for {name body} $definitions {
            if {[string match *_ASAP7_75t_R $name] || [dict exists $support $name]} {
                continue
            }
            foreach cell $bodies {
                if {[regexp "\\m$name\\M" $cell]} {
                    dict set support $name $body
                    break
                }
            }
        }
    }

    # Refuse models that start with known values
    # An initial block or a memory load would hide the unknown state that
    # the four-state simulation starts from.
    set library "`timescale 1ns/1ps\n\n[join [concat [dict values $support] $bodies] \n\n]\n"
    if {[regexp {\minitial\M|\$readmem[bh]} $library]} {
        fail "a cell model sets a starting value"
    }
    return $library
}

# Write the models of the cells and macros that the loaded netlist uses
# Returns the macro model files.
proc write_cell_library {path} {
    set cells {}
    set macro_files {}
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![$master isBlock]} {
            dict set cells $name 1
            continue
        }
        set file $::macro_model_dir/$name.sv
        if {$file in $macro_files} {
            continue
        }
        if {![file readable $file]} {
            fail "no simulation model for macro $name"
        }
        if {[regexp {\minitial\M|\$readmem[bh]} [read_text $file]]} {
            fail "$file sets a starting value"
        }
        lappend macro_files $file
    }
    write_text $path [cell_models [dict keys $cells] 1]
    puts "$::sim_tag: [dict size $cells] cell types, $::own_count with own models, [llength $macro_files] macro models"
    return $macro_files
}

# Read a Liberty attribute of one cell
proc liberty_attribute {text cell attribute} {
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
        fail "no cell $cell in the Liberty file"
    }
    set finish [string first "\n  cell (" $text [expr {$start + 1}]]
    if {$finish < 0} {
        set finish end
    }
    set body [string map {"\\\n" " "} [string range $text $start $finish]]
    if {![regexp "\\m$attribute\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $body -> value]} {
        fail "no $attribute in $cell"
    }
    return $value
}

# Turn a Liberty function into a Verilog expression
proc liberty_expression {function} {
    return [string map {! ~ * & + |} $function]
}

# Turn a clock gate statetable into the latch value while the clock is low
proc statetable_open_value {table} {
    set terms {}
    foreach row [split $table ,] {
        if {![regexp {^\s*(\S)\s+(\S)\s+(\S)\s*:\s*\S\s*:\s*(\S)\s*$} $row -> clock enable test value]} {
            fail "unreadable statetable row '$row'"
        }
        if {$clock eq "H"} {
            if {$value ne "N"} {
                fail "the clock gate latch is not held while the clock is high"
            }
            continue
        }
        if {$value eq "H"} {
            lappend terms "([expr {$enable eq "H" ? "ENA" : "~ENA"}] & [expr {$test eq "H" ? "SE" : "~SE"}])"
        }
    }
    return [join $terms " | "]
}

# Check the sequential cell models against the Liberty functions
# The same testbench runs on the kit's models alone and on the models that
# the netlist simulation uses.
proc check_cell_models {work} {
    set library [lindex [cell_liberty R typical] end]
    require_file $library
    require_file $::cell_bench_file
    set text [read_text $library]
    set table [liberty_attribute $text ICGx1_ASAP7_75t_R table]
    if {![regexp {statetable \("CLK ENA SE", "IQ"\)} $text]} {
        fail "the clock gate statetable has other inputs than CLK ENA SE"
    }
    set defines [list \
        -DSCAN_NEXT=[liberty_expression [liberty_attribute $text SDFHx1_ASAP7_75t_R next_state]] \
        -DSCAN_OUTPUT=[liberty_expression [liberty_attribute $text SDFHx1_ASAP7_75t_R function]] \
        -DSYNC_NEXT=[liberty_expression [liberty_attribute $text DFFASRHQNx1_ASAP7_75t_R next_state]] \
        -DSYNC_CLEAR=[liberty_expression [liberty_attribute $text DFFASRHQNx1_ASAP7_75t_R clear]] \
        -DSYNC_PRESET=[liberty_expression [liberty_attribute $text DFFASRHQNx1_ASAP7_75t_R preset]] \
        -DSYNC_BOTH=[string map {L 1'b0 H 1'b1} [liberty_attribute $text DFFASRHQNx1_ASAP7_75t_R clear_preset_var1]] \
        -DGATE_OPEN=[statetable_open_value $table] \
        -DGATE_OUTPUT=[liberty_expression [liberty_attribute $text ICGx1_ASAP7_75t_R state_function]]]
    foreach cell {SDFHx2 SDFHx3 SDFHx4} {
        if {[liberty_attribute $text ${cell}_ASAP7_75t_R next_state] ne [liberty_attribute $text SDFHx1_ASAP7_75t_R next_state]} {
            fail "$cell has another next state than SDFHx1"
        }
    }

    set cells {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R
               ICGx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R}
    foreach {models use_own} {kit 0 simulation 1} {
        set library $work/cells_$models.v
        write_text $library [cell_models $cells $use_own]
        set binary $work/cells_$models.vvp
        file delete $binary
        if {[catch {exec iverilog -g2012 -o $binary -s netlist_cells_tb {*}$defines \
                        $::cell_bench_file $library 2>@1} message]} {
            fail "the cell testbench does not compile with the $models models: $message"
        }
        set result [run_simulation [list vvp -n $binary +models=$models] 60 "netlist_cells: $models models PASS"]
        if {!$result} {
            fail "the $models cell models do not follow the Liberty functions"
        }
    }
}

# Run a simulation, print its lines as they come and look for the pass line
# Returns 1 only when the pass line appears, the simulator exits with 0 and
# the time limit is not reached. The lines are kept in simulation_lines.
proc run_simulation {command limit pass_line} {
    set passed 0
    set ::simulation_lines {}
    set pipe [open |[list timeout $limit {*}$command 2>@1] r]
    while {[gets $pipe line] >= 0} {
        puts $line
        flush stdout
        lappend ::simulation_lines $line
        if {$line eq $pass_line} {
            set passed 1
        }
    }
    if {[catch {close $pipe} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code eq "124"} {
            puts "$::sim_tag: the simulation did not finish within $limit s"
        } else {
            puts "$::sim_tag: the simulator stopped with [dict get $options -errorcode]"
        }
        return 0
    }
    return $passed
}
