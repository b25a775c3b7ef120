# Post-route ECO

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source $::env(FLOW_SETUP)
source flow/$design_name/eco.tcl
set_thread_count $::env(NUM_THREADS)

read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_models
set block [ord::get_db_block]

# Time the routed block
# The timer takes extracted parasitics only from a SPEF, so the extraction
# is written and read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_3_eco_routed.spef
read_spef $::env(FLOW_BUILD)/5_3_eco_routed.spef
report_stage_timing 5_3_eco_routed

# Hold every placed cell
# Only the cells that repair adds or resizes may move in legalization.
remove_fillers
set held {}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Repair on the extracted parasitics
# The nets that repair changes get placement estimates. Global routing is
# started only afterwards, because its incremental mode makes repair build
# each net from global routes, which a routed database does not hold
# (RSZ-0074).
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin_ps
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Find the nets of every added, resized or moved cell
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
puts "eco: $changed_cells cells added, resized or moved, [dict size $changed_nets] nets to route again"

# Route the changed nets globally
# Each changed net loses its wires and has its pins connected again inside
# the incremental global route, which then gives it new guides.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental

# Route the changed nets
# With nothing changed, the routed wires stand as they are.
if {$changed_cells} {
    detailed_route -output_drc [report_file 5_3_eco drc] -droute_end_iter $route_iterations -verbose 1
}

# Fill again
set fill_masters {}
foreach vt $place_vts {
    foreach cell $fill_cells {
        lappend fill_masters [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supply {VDD VSS}

write_db $::env(STAGE_OUTPUT)

# Report timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_3_eco.spef
read_spef $::env(FLOW_BUILD)/5_3_eco.spef
report_stage_timing 5_3_eco
report_worst_paths 5_3_eco 20
report_cell_usage 5_3_eco
