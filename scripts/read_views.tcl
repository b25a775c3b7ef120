# Hand-off view read-back

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source $::env(FLOW_SETUP)

set folder $::env(VIEW_FOLDER)
set failures {}

proc fail {item text} {
    lappend ::failures $item
    puts [format "read_views: %-10s FAIL %s" $item $text]
}

proc pass {item text} {
    puts [format "read_views: %-10s pass %s" $item $text]
}

# Check that every view is there
set lef $folder/$design_name.lef
set netlist $folder/final.v
set spef $folder/final.spef
set gds $folder/final.gds
set libs {}
foreach corner {slow fast typical} {
    lappend libs $corner $folder/${design_name}_$corner.lib
}
set sdcs [list $folder/func.sdc $folder/shift.sdc]
foreach file [concat $lef $netlist $spef $gds [dict values $libs] $sdcs $folder/spares.csv] {
    if {![file exists $file] || [file size $file] == 0} {
        fail files "missing or empty: $file"
    }
}
if {[llength $failures]} {
    puts "read_views: FAIL [join $failures {, }]"
    exit 1
}

# Read the netlist against the kit's views and find the block's ports
read_physical_views
set corners {slow fast typical}
read_timing_views
read_verilog $netlist
link_design $design_name
set ports {}
foreach port [get_ports *] {
    dict set ports [get_name $port] [get_property $port direction]
}
pass netlist "$netlist links, [dict size $ports] ports, [llength [get_cells *]] cells"

# Read the extraction on the linked netlist
# A driver without parasitics passes only when its net has no load: unread
# inputs, dummy clock loads and buffers whose loads were taken away.
proc net_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + \
                  [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
}
# Sort a driver without a load by what it is
proc driver_kind {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return "input ports"
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[string match TIE* $master]} {
        return "tie cells"
    } elseif {[string match ${::spare_prefix}_* [get_name $inst]]} {
        return "spare outputs"
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        return "flop outputs"
    } elseif {[string match clkload* [get_name $inst]]} {
        return "clock tree dummy loads"
    }
    return "$master outputs"
}
set unloaded_kinds {}

sta::redirect_string_begin
read_spef $spef
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
set unloaded 0
set listing 0
foreach line [split $annotation \n] {
    if {[string match "Found * unannotated drivers*" $line]} {
        set listing 1
        continue
    }
    if {[string match "Found *" $line]} {
        set listing 0
    }
    set name [string trim $line]
    if {$listing && $name ne ""} {
        if {[net_loads $name]} {
            lappend loaded $name
        } else {
            incr unloaded
            dict incr unloaded_kinds [driver_kind $name]
        }
    }
}
if {![string match "*unannotated drivers*" $annotation]} {
    fail spef "no annotation report after reading $spef"
} elseif {[llength $loaded]} {
    fail spef "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]"
} else {
    set kinds [join [lmap {kind count} $unloaded_kinds {format "%d %s" $count $kind}] {, }]
    pass spef "$spef annotates every loaded driver ($unloaded drivers have no load: $kinds)"
}

# Read each mode's constraints on the netlist
foreach sdc $sdcs {
    if {[catch {read_constraints $sdc} message]} {
        fail sdc "$sdc: $message"
    } else {
        pass sdc "$sdc reads without warnings, clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] { }]"
    }
}

# Compare the abstract's pins with the netlist's ports
set db [ord::get_db]
set lib [odb::read_lef $db $lef]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
    fail lef "$lef holds no macro $design_name"
} else {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    set missing [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    if {[llength $missing] || [llength $extra]} {
        fail lef "pins missing: [lrange $missing 0 9], pins not in the netlist: [lrange $extra 0 9]"
    } else {
        pass lef [format "%s is %.2f x %.2f um with the netlist's %d ports" $lef \
                      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [dict size $pins]]
    }
}

# Compare each timing model's pins with the netlist's ports
dict for {corner file} $libs {
    read_liberty -corner $corner $file
    set cell [get_lib_cells -quiet ${design_name}_$corner/$design_name]
    if {$cell eq ""} {
        fail liberty "$file holds no cell $design_name"
        continue
    }
    set names {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set names [get_name $pin] 1
    }
    set buses {}
    dict for {name direction} $ports {
        regsub {\[\d+\]$} $name {} bus
        dict set buses $bus 1
    }
    set missing {}
    foreach bus [dict keys $buses] {
        if {![dict exists $names $bus] && [lsearch -glob [dict keys $names] "$bus\\\[*"] < 0} {
            lappend missing $bus
        }
    }
    if {[llength $missing]} {
        fail liberty "$file lacks ports [lrange $missing 0 9]"
    } else {
        pass liberty "$file has cell $design_name with every port of the netlist"
    }
}

# Order the corners by the models' clock-to-output delays
# Each model is written in a session of its own: with several corners
# loaded, a fast model takes the slow corner's clock-to-output delays and
# hides hold misses at the chip level. The delay at the smallest load of each
# rising-edge arc is read from each model's text, and the largest of them
# must fall from slow to typical to fast.
proc clock_to_output {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {timing_type : rising_edge;\s+cell_(?:rise|fall)\(\w+\) \{\s+index_1\("[^"]*"\);\s+values\("\s*([0-9.eE+-]+)}
    set largest ""
    foreach {whole first} [regexp -all -inline $pattern $text] {
        if {$largest eq "" || $first > $largest} {
            set largest $first
        }
    }
    return $largest
}
set delays {}
dict for {corner file} $libs {
    set delay [clock_to_output $file]
    if {$delay eq ""} {
        fail corners "no clock-to-output arc read from $file"
    } else {
        dict set delays $corner $delay
    }
}
if {[dict size $delays] == 3} {
    set text [join [lmap corner {slow typical fast} {format "%s %.1f ps" $corner [dict get $delays $corner]}] ", "]
    if {[dict get $delays slow] > [dict get $delays typical] && [dict get $delays typical] > [dict get $delays fast]} {
        pass corners "largest clock-to-output $text"
    } else {
        fail corners "largest clock-to-output not ordered by corner: $text"
    }
}

# Read the GDS in KLayout
set result [catch {exec klayout -zz -rd gds=$gds -rd top=$design_name -rd lef=$lef -r scripts/read_gds.py} output]
puts $output
if {$result || ![string match "*read_gds: pass*" $output]} {
    fail gds "KLayout did not read $gds as expected"
}

if {[llength $failures]} {
    puts "read_views: FAIL [join [lsort -unique $failures] {, }]"
    exit 1
}
puts "read_views: PASS"
