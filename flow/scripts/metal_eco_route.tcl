# Metal-only ECO, routing of the changed nets

source flow/lib/platform.tcl
source flow/lib/reports.tcl
source flow/lib/metal_eco.tcl
source $::env(FLOW_SETUP)
source $::env(ECO_CHANGE)
set_thread_count $::env(NUM_THREADS)
set folder $::env(FLOW_BUILD)
set stage $::env(ECO_NAME)

read_physical_views
read_def $folder/eco_scratch.def

# Route the changed nets on M2 to M7
# The held shapes take most of the capacity, so global routing is allowed to
# end congested and the detailed router finds the way around them.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file [report_file ${stage}_route overflow] -verbose
set drc_report [report_file ${stage}_route drc]
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $eco_route_iterations -verbose 1

# Hand back the held nets that block a changed net
# A held net is a fixed obstacle here, so a violation against one stays. The
# edit is then made again with that net among the changed ones.
file delete $folder/eco_conflicts.txt
foreach name [split [string trim [read [open $folder/eco_nets.txt]]] \n] {
    dict set ::eco_changed_nets $name 1
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    hand_back_conflicts $drc_report $folder $stage
}

# Write the new wires
puts "$stage: [dump_wires $folder/eco_wires.txt] nets routed"
