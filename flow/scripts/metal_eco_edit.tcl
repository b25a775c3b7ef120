# Metal-only ECO, netlist edit

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/icg_liberty.tcl
source flow/lib/reports.tcl
source flow/lib/spares.tcl
source flow/lib/metal_eco.tcl
source $::env(FLOW_SETUP)
source $::env(ECO_CHANGE)
set_thread_count $::env(NUM_THREADS)
set folder $::env(FLOW_BUILD)
set stage $::env(ECO_NAME)

# Read the released layout with the sign-off's views
read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_models
foreach corner $corners {
    read_spef -corner $corner $::env(BASE_SPEF)
}
report_stage_timing ${stage}_base
set base_electrical [electrical_violations]
puts "$stage: $base_electrical slew and capacitance violations on the released layout"
set endpoints [eco_endpoints]
set throughs [eco_throughs]
write_pins $endpoints $folder/eco_endpoints.txt
write_pins $throughs $folder/eco_throughs.txt
report_endpoints $endpoints $throughs ${stage}_base

# Make the change from spare cells
$::env(ECO_FUNCTION)
hold_used_spares
write_used_spares $folder/spares_used.txt
puts "$stage: [dict size $::eco_used_spares] spares used, [dict size $::eco_changed_nets] nets changed"

# Time the new paths before routing
# The changed nets get placement estimates and every other net keeps its
# extracted parasitics, so hold at FF on the new paths is known before any
# wire is drawn.
# The estimate is written for each corner, into a file of the corner's name.
estimate_parasitics -placement -spef_file $folder/eco_estimated.spef
foreach corner $corners {
    set merged [merge_spef $::env(BASE_SPEF) $folder/eco_estimated_$corner.spef $folder/eco_placed.spef]
    puts "$stage: $merged changed nets estimated at $corner"
    read_spef -corner $corner $folder/eco_placed.spef
    file delete $folder/eco_estimated_$corner.spef $folder/eco_placed.spef
}
report_stage_timing ${stage}_placed
set short [report_endpoints $endpoints $throughs ${stage}_placed]
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance} \
    -digits 1 > [report_file ${stage}_placed worst_hold]
report_checks -path_delay min -scenes fast -through $throughs -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew capacitance} -digits 1 > [report_file ${stage}_placed hold_paths]
report_checks -path_delay max -scenes slow -through $throughs -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew capacitance} -digits 1 > [report_file ${stage}_placed setup_paths]
set electrical [electrical_violations]
puts "$stage: $electrical slew and capacitance violations before routing"
report_check_types -max_slew -max_capacitance -violators -digits 1 > [report_file ${stage}_placed electrical]
if {$short || $electrical > $base_electrical} {
    error "$stage: $short changed endpoints miss setup or hold, and $electrical slew and capacitance violations, before routing"
}

# Save the edit with the changed nets unrouted
puts "$stage: wires of [destroy_changed_wires] changed nets removed"
write_db $folder/eco_edit.odb
set handle [open $folder/eco_nets.txt w]
puts $handle [join [lsort [dict keys $::eco_changed_nets]] \n]
close $handle
