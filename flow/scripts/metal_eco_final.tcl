# Metal-only ECO, final database

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/icg_liberty.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/spares.tcl
source flow/lib/metal_eco.tcl
source $::env(FLOW_SETUP)
source $::env(ECO_CHANGE)
set_thread_count $::env(NUM_THREADS)
set folder $::env(FLOW_BUILD)
set stage $::env(ECO_NAME)

read_physical_views
read_timing_views
read_db $folder/eco_routed.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_models

# Every changed net must have its new wires
set handle [open $folder/eco_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set ::eco_changed_nets $name 1
}
close $handle
set unrouted {}
foreach name [dict keys $::eco_changed_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "$stage: [llength $unrouted] changed nets have no wire: [join $unrouted {, }]"
}
check_placement -verbose
check_supply {VDD VSS}

# Write the final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $folder/final.odb
write_def $folder/final.def
write_verilog -remove_cells $physical_cells $folder/final.v
write_layout_boxes final
set handle [open $folder/spares_used.txt]
foreach line [split [string trim [read $handle]] \n] {
    if {![string match "#*" $line]} {
        dict set ::eco_used_spares [lindex $line 0] 1
    }
}
close $handle
puts "$stage: [write_eco_boxes final] driver-to-load lines of the changed nets drawn"

# Report timing on extracted parasitics, read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $folder/final.spef
foreach corner $corners {
    read_spef -corner $corner $folder/final.spef
}
report_stage_timing $stage
report_worst_paths $stage 20
set endpoints [read_pins $folder/eco_endpoints.txt]
set throughs [read_pins $folder/eco_throughs.txt]
report_endpoints $endpoints $throughs ${stage}_routed
report_checks -path_delay min -scenes fast -through $throughs -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew capacitance} -digits 1 > [report_file ${stage}_routed hold_paths]
report_checks -path_delay max -scenes slow -through $throughs -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew capacitance} -digits 1 > [report_file ${stage}_routed setup_paths]
report_clock_skew -setup -digits 1 > [report_file $stage clock_skew]
report_clock_skew -hold -digits 1 >> [report_file $stage clock_skew]
puts [format "slew: %s %d pins over the slew limit, %d over the capacitance limit" $stage \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Stop on a miss, keeping the reports and the DEF for the diagnosis
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
if {$setup < 0 || $hold < 0 || [electrical_violations]} {
    error [format "%s: setup %.1f ps, hold %.1f ps and %d slew or capacitance violations after routing" \
               $stage $setup $hold [electrical_violations]]
}
