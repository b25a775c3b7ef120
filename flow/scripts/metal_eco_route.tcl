# Metal-only ECO, routing of the changed nets in the block

source flow/lib/platform.tcl
source flow/lib/reports.tcl
source flow/lib/metal_eco.tcl
source $::env(FLOW_SETUP)
source $::env(ECO_CHANGE)
set_thread_count $::env(NUM_THREADS)
set folder $::env(FLOW_BUILD)
set stage $::env(ECO_NAME)

# Read the edit without timing views
# The router's session takes about 22 GB at 8 threads; timing views would
# add to it and are not needed here.
read_physical_views
read_db $folder/eco_edit.odb
set handle [open $folder/eco_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set ::eco_changed_nets $name 1
}
close $handle

# Route again the nets of pins that the router found without access
# The detailed router can stop with DRT-1231 on a pin of a net that the
# change did not touch. That net then loses its wires here and is routed
# with the changed ones, as in the global route session below.
set access_file $folder/eco_access_pins.txt
if {[file exists $access_file]} {
    puts "$stage: [route_access_nets $access_file] nets of pins without access routed again"
}

# Global routes of the changed nets, in a session of their own
# Every other net keeps the guides and wires of the released layout, so that
# the detailed router leaves it as it is unless a new wire needs its room.
# A global route writes guides for every net, so it runs on a copy in a
# second session, which writes only the changed nets' guides to a file.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set guide_file $folder/eco_guides.txt
if {![info exists ::env(ECO_GUIDE_SESSION)]} {
    file delete $guide_file
    set guide_log $folder/logs/eco_guides.log
    set ::env(ECO_GUIDE_SESSION) 1
    if {[catch {exec openroad -no_init -exit [info script] > $guide_log 2>@1}]} {
        error "$stage: the global route session failed, see $guide_log"
    }
    unset ::env(ECO_GUIDE_SESSION)
    if {![file readable $guide_file]} {
        error "$stage: the global route session wrote no $guide_file, see $guide_log"
    }
} else {
    pin_access
    global_route -congestion_report_file [report_file ${stage}_route overflow] -verbose
    puts "$stage: [write_guides_of_changed_nets $guide_file.part] changed nets routed globally"
    file rename -force $guide_file.part $guide_file
    exit
}
puts "$stage: [read_guides_of_changed_nets $guide_file] changed nets given their new guides"

# Route the changed nets among the routed ones
# The other nets' wires stay routed wires of the block, so the router's
# checker judges the new wires against all of them by every rule. Held as
# fixed shapes in a scratch layout instead, the other nets kept their wires,
# but the router did not hold the new wires to the corner spacing rule
# against them (29 violations on each revision in the first release runs).
# Where a new wire needs room, the router may move a neighbour too: the
# frozen check counts the nets rerouted, and the mask comparison lists the
# layers.
set drc_report [report_file ${stage}_route drc]
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $eco_route_iterations -verbose 1

# Stop on any violation that the router leaves
set violations [llength [violation_nets $drc_report]]
if {$violations} {
    error "$stage: the router left $violations violations, listed in $drc_report"
}
puts "$stage: the router left no violation ($drc_report)"
write_db $folder/eco_routed.odb
