# Final database and netlist

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_models

# Write the final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
set output [file rootname $::env(STAGE_OUTPUT)]
write_db $output.odb
write_def $output.def
write_verilog -remove_cells $physical_cells $output.v
write_layout_boxes final

# Report timing on extracted parasitics
# The timer takes extracted parasitics only from a SPEF, so the extraction
# is written and read back, for each corner, because read_spef without
# -corner leaves the fast corner with other parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
foreach corner $corners {
    read_spef -corner $corner $output.spef
}
report_stage_timing final
report_worst_paths final 20
report_cell_usage final
report_clock_skew -setup -digits 1 > [report_file final clock_skew]
report_clock_skew -hold -digits 1 >> [report_file final clock_skew]
