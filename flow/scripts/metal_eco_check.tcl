# Metal-only ECO, check of the new wires

source flow/lib/platform.tcl
source flow/lib/metal_eco.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)
set folder $::env(FLOW_BUILD)
set stage $::env(ECO_NAME)

# Run the router's checker on the final database alone
# It runs in a session without timing views, because with them loaded it
# took 38.8 GB. The violations that involve a changed net are counted and
# listed by rule and net, for the record; the sign-off judges them.
read_physical_views
read_db $folder/final.odb
set handle [open $folder/eco_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set ::eco_changed_nets $name 1
}
close $handle
set report $folder/reports/${stage}_check_drc.txt
drt::check_drc -output_file $report

set handle [open $report]
set text [read $handle]
close $handle
set counts {}
set handle [open $folder/reports/${stage}_check_changed.txt w]
foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set rule [string trim [lindex [split $block \n] 0]]
    set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $block] {set name}]
    if {[llength [lmap name $nets {expr {[dict exists $::eco_changed_nets $name] ? $name : [continue]}}]]} {
        dict incr counts $rule
        puts $handle "$rule: [join $nets {, }] [regexp -inline {bbox = .*} $block]"
    }
}
close $handle
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "$stage: the router's checker finds $total violations that involve a changed net[expr {$total ? ": $counts" : ""}]"
