# Revision B timing by mode

source flow/lib/platform.tcl
source flow/lib/corners.tcl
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

# Report the mode at the slow and fast corners
report_stage_timing eco_b_$mode
report_worst_paths eco_b_$mode 20

# Report the resolve and response ports
set resolve_inputs [get_ports {resolve_valid resolve_data*}]
set report [report_file eco_b_$mode ports]
report_checks -path_delay max -scenes slow -from $resolve_inputs -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 > $report
report_checks -path_delay min -scenes fast -from $resolve_inputs -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -scenes slow -to [get_ports resolve_ready] -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 >> $report
report_checks -path_delay min -scenes fast -to [get_ports resolve_ready] -digits 1 >> $report
report_checks -path_delay max -scenes slow -to [get_ports response_*] -digits 1 >> $report

# Print the worst slack of each port group
foreach {name direction ports} [list resolve_inputs -from $resolve_inputs resolve_ready -to [get_ports resolve_ready] \
                                    response -to [get_ports response_*]] {
    set setup [get_property [find_timing_paths $direction $ports -path_delay max -scenes slow] slack]
    set hold [get_property [find_timing_paths $direction $ports -path_delay min -scenes fast] slack]
    puts [format "timing: eco_b_%s %s setup %.1f ps at slow, hold %.1f ps at fast" $mode $name $setup $hold]
}
