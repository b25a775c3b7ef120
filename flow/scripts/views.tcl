# Hand-off views

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/spares.tcl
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
set_wire_models

# Read the constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc of the
# model, and the chip level brings its own drivers. set_drive 0 does not take
# a driving cell away (on revision A's final database the scan_enable input
# kept its 18.5 ps at SS with it), so the model is written from a copy of the
# mode's constraints without its set_driving_cell lines.
set folder $::env(VIEW_FOLDER)
file mkdir $folder
set handle [open $func_sdc]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} $line]} {
            error "views: a set_driving_cell line of $func_sdc continues on the next line"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "views: no set_driving_cell line in $func_sdc"
}
set model_sdc $folder/model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
read_sdc $model_sdc
file delete $model_sdc
puts "views: $func_sdc read without its $dropped set_driving_cell lines"

# Write the timing model of this corner
write_timing_model -scene $corner -library_name ${design_name}_$corner $folder/${design_name}_$corner.lib
puts "views: $folder/${design_name}_$corner.lib"

# Write the abstract once
# The constraints of both modes are the project's own files, copied into the
# folder as they are.
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $folder/$design_name.lef
    puts "views: $folder/$design_name.lef"

    # Write the spare cell list
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set handle [open $folder/spares.csv w]
    puts $handle "instance,master,x_um,y_um,orientation"
    foreach inst [spare_instances] {
        lassign [$inst getLocation] x y
        puts $handle [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
    }
    close $handle
    puts "views: $folder/spares.csv, [llength [spare_instances]] spare cells"
}
