# Placement

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
set_dont_use $dont_use_cells
read_constraints $func_sdc
set_wire_models
check_constraints

# Buffer the ports
# Every switching port gets its own buffer, so that the port sees one load and
# its flop can sit away from the pin.
remove_buffers
buffer_ports -inputs -outputs

# Place and fix the spare groups
place_spare_groups

# Place globally for timing
free_scan_inputs
global_placement -timing_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

# Stitch the scan chains by location
stitch_scan_chains [report_file 3_place scan_chains]
estimate_parasitics -placement
report_stage_timing 3_1_global_place

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_stage_timing 3_2_repair_design
report_path_units 3_2_repair_design 2000

# Repair setup
# Sizing, buffering and swaps to LVT recover what placement and synthesis left.
# SLVT is not loaded, which keeps it well under its share of the cells.
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_loads
estimate_parasitics -placement

# Report and check
report_stage_timing 3_place
report_worst_paths 3_place 20
report_path_units 3_place 2000
report_cell_usage 3_place
report_density 3_place 10.0
write_layout_boxes 3_place
check_constraints
check_macros
check_supply {VDD VSS}

write_db $::env(STAGE_OUTPUT)
report_congestion 3_place
