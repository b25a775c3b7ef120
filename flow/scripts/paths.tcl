# Worst paths by mode

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/icg_liberty.tcl
source flow/lib/reports.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
read_constraints [set ${mode}_sdc]
set_wire_models
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}

# Report the worst setup path at the slow corner and the worst hold path at the fast one
set stage $::env(PATH_STAGE)
foreach {check scene} {max slow min fast} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set report [report_file $stage ${mode}_$name]
    set path [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set target [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    report_checks -path_delay $check -scenes $scene -to $target -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report
    puts [format "paths: %s %s %s slack %.1f ps at %s, from %s to %s, in %s" $stage $mode $name \
        $slack $scene $startpoint $endpoint $report]
}
