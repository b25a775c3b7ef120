# Hand-off views

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

# Load one corner only
# With several corners loaded, the fast model takes the slow clock-to-output
# delays and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_models

# Drop the port driver
# The driver would otherwise be counted into every arc of the model, and the
# chip level brings its own.
set_drive 0 [all_inputs]

# Write the timing model of this corner
set folder $::env(VIEW_FOLDER)
file mkdir $folder
write_timing_model -scene $corner -library_name ${design_name}_$corner $folder/${design_name}_$corner.lib
puts "views: $folder/${design_name}_$corner.lib"

# Write the abstract and the constraints once
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $folder/$design_name.lef
    write_sdc $folder/${design_name}_func.sdc
    puts "views: $folder/$design_name.lef and $folder/${design_name}_func.sdc"
}
