# Revision B ECO

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/lib/split.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_models
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set output [file rootname $::env(STAGE_OUTPUT)]

# Time revision A against the budgets of B
# The timer takes extracted parasitics only from a SPEF, so A's own
# extraction of the same database is read.
read_spef [file rootname $::env(STAGE_INPUT)].spef
report_stage_timing eco_b_start

# Find the loads near the slew limit on revision A's extraction
# Every net is routed again below, and a net whose slew comes from its wire
# is not mended by a stronger driver after the route. On run eco-b-10-a the
# new route took the clock gates' SE pins on one scan_enable net of 65 loads
# from 293 to 307 ps at SS, and the sign-off's extraction read them at 325 ps
# at FF, 9 % above this flow's own figure there, against the limit of 320 ps.
# So the nets of every load within the split margin at any corner are split
# before the route.
set split_pins [near_limit_pins $eco_slew_limit_ps $split_slew_margin_pct {slow fast}]

# Record every cell before the ECO
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

# Find the free lane along the south edge
set core [$block getCoreArea]
set lane ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [[$blockage getBBox] yMin] == [$core yMin]} {
        set lane [$blockage getBBox]
    }
}
if {$lane eq ""} {
    error "eco_b: no soft blockage along the south edge of the core"
}
set lane_west [expr {[$lane xMin] / double($dbu)}]
set lane_y [expr {([$lane yMin] + [$lane yMax]) / 2.0 / $dbu}]
puts [format "eco_b: repeater lane from x %.2f to %.2f um, centre line y %.2f um" \
    $lane_west [expr {[$lane xMax] / double($dbu)}] $lane_y]

# Move the resolve pins to the east half of the south edge
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set resolve_data {}
foreach port [get_ports resolve_data*] {
    lappend resolve_data [get_name $port]
}
set resolve_pins [concat resolve_ready resolve_valid [lsort -dictionary $resolve_data]]
set pin_x [expr {0.012 + ceil((0.5 * $die_width + $resolve_pin_offset - 0.012) / 0.048) * 0.048}]
set pin_place {}
foreach name $resolve_pins {
    place_pin -pin_name $name -layer $resolve_pin_layer -location [list $pin_x 0] -pin_size $resolve_pin_size \
        -force_to_die_boundary
    dict set pin_place $name $pin_x
    set pin_x [expr {$pin_x + $resolve_pin_pitch}]
}
puts [format "eco_b: %d resolve pins on %s from x %.3f to %.3f um" [llength $resolve_pins] $resolve_pin_layer \
    [dict get $pin_place resolve_ready] [dict get $pin_place [lindex $resolve_pins end]]]

# Length of a path of points in um
proc path_length {points} {
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} {
            break
        }
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Point at a distance along a path
proc path_point {points distance} {
    set walked 0.0
    set x1 [lindex $points 0]
    set y1 [lindex $points 1]
    for {set index 2} {$index < [llength $points]} {incr index 2} {
        set x0 $x1
        set y0 $y1
        set x1 [lindex $points $index]
        set y1 [lindex $points [expr {$index + 1}]]
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$step > 0 && $walked + $step >= $distance} {
            set share [expr {($distance - $walked) / $step}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set walked [expr {$walked + $step}]
    }
    return [list $x1 $y1]
}

# Put a cell in the repeater size at a point in um
set repeater [$db findMaster $repeater_master]
set touched {}
proc place_repeater {inst point} {
    lassign $point x y
    if {[[$inst getMaster] getName] ne $::repeater_master} {
        $inst swapMaster $::repeater
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    dict set ::touched [$inst getName] $inst
}

# Insert a new repeater in front of a load pin
set added 0
proc insert_repeater {load} {
    set name $::repeater_prefix$::added
    incr ::added
    set net [$load getNet]
    set new_net [odb::dbNet_create $::block ${name}_net]
    set buffer [odb::dbInst_create $::block $::repeater $name]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $load connect $new_net
    return $buffer
}

# Place cells evenly along a path, the first at its start
proc spread_repeaters {cells points segments} {
    set length [path_length $points]
    set index 0
    foreach inst $cells {
        place_repeater $inst [path_point $points [expr {$index * $length / $segments}]]
        incr index
    }
    return $length
}

# Loads of a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Carry each resolve input to its capture flop
# The buffers that revision A put between the pin and the flop (port buffer
# and hold buffers) become the repeaters, and new ones are added where the
# path needs more. Each net runs west along the lane, then north to its flop.
set longest 0.0
set longest_name ""
set unread 0
set nets_carried 0
foreach name [lrange $resolve_pins 1 end] {
    set net [[$block findBTerm $name] getNet]
    set chain {}
    set loads [net_loads $net]
    if {![llength $loads]} {
        incr unread
        continue
    }
    while 1 {
        if {[llength $loads] != 1} {
            error "eco_b: $name branches on net [$net getName] ([llength $loads] loads)"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
        set loads [net_loads $net]
    }
    lassign [$inst getLocation] flop_x flop_y
    set flop_x [expr {$flop_x / double($dbu)}]
    set flop_y [expr {$flop_y / double($dbu)}]
    set x [dict get $pin_place $name]
    set points [list $x $lane_y]
    if {$x > $lane_west} {
        lappend points $lane_west $lane_y
    }
    lappend points $flop_x $lane_y $flop_x $flop_y
    set segments [expr {max([llength $chain], int(ceil([path_length $points] / $repeater_spacing)))}]
    while {[llength $chain] < $segments} {
        lappend chain [insert_repeater $load]
    }
    set length [spread_repeaters $chain $points $segments]
    if {$length > $longest} {
        set longest $length
        set longest_name $name
    }
    incr nets_carried
}
puts [format "eco_b: %d resolve inputs carried to their flops, %d unread, longest %.1f um (%s)" \
    $nets_carried $unread $longest $longest_name]

# Carry resolve_ready from its gate to the pin
# The output buffer moves next to the pin, and the gate's output gets a
# repeater beside it, so the gate's other loads keep their short wire.
set port_net [[$block findBTerm resolve_ready] getNet]
foreach iterm [$port_net getITerms] {
    set output_buffer [$iterm getInst]
}
set buffer_input [$output_buffer findITerm A]
foreach iterm [[$buffer_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
lassign [$gate getLocation] gate_x gate_y
set gate_x [expr {$gate_x / double($dbu)}]
set gate_y [expr {$gate_y / double($dbu)}]
set x [dict get $pin_place resolve_ready]
set points [list $gate_x $gate_y $gate_x $lane_y $x $lane_y]
set segments [expr {int(ceil([path_length $points] / $repeater_spacing))}]
set chain {}
for {set index 0} {$index < $segments} {incr index} {
    lappend chain [insert_repeater $buffer_input]
}
lappend chain $output_buffer
set length [spread_repeaters $chain $points $segments]
puts [format "eco_b: resolve_ready from %s over %.1f um with %d repeaters" [$gate getName] $length $segments]

# Split the nets near the slew limit
# Each net's loads are divided by place into groups, each behind a new
# buffer at its centre. The buffers are legalized with the repeaters.
set split_master [$db findMaster $split_buffer_master]
set split_buffers 0
dict for {name net} [nets_of_pins $split_pins] {
    set loads [llength [net_loads $net]]
    set buffers [split_net $net $split_master $split_prefix $split_group_size]
    foreach buffer $buffers {
        dict set touched [$buffer getName] $buffer
    }
    incr split_buffers [llength $buffers]
    puts "eco_b: net $name split, $loads loads behind [llength $buffers] buffers"
}
puts "eco_b: [llength $split_pins] loads within $split_slew_margin_pct % of the slew limit, $split_buffers split buffers added"

# Legalize only what changed
# Every unchanged cell is locked, so the legalizer moves only the repeaters
# and the split buffers.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Count the changed cells and find the nets to route again
set moved 0
set resized 0
set changed_nets {}
foreach name $resolve_pins {
    set net [[$block findBTerm $name] getNet]
    dict set changed_nets [$net getName] $net
}
dict for {name inst} $touched {
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master_old location_old
        if {$location_old ne [$inst getLocation]} {
            incr moved
        }
        if {$master_old ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
puts "eco_b: $added repeaters and $split_buffers split buffers added, $moved cells moved and $resized resized, [dict size $changed_nets] nets to route again"

# Route the block again
# On a routed database read from disk, the detailed router took up the whole
# block anyway, and found more violations after its first pass (37,349 in 53
# minutes on 4 threads) than a first route does (15,358). So every signal and
# clock wire is removed and the block is routed from new guides, as the route
# stage does. Placement, pins and the clock tree cells stay as they are.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco_b: wires of $rerouted nets removed, [dict size $changed_nets] of them changed by the ECO"
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -congestion_report_file [report_file eco_b overflow] -verbose
estimate_parasitics -global_routing
report_stage_timing eco_b_grt

# Repair hold on the new global routes
# The new wires move every path a little, and revision A's hold slack at FF
# is only a few ps, so hold is repaired here with the global-route margin of
# revision A. Only the new hold buffers may move in legalization.
set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $route_hold_margin_ps
set held {}
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        incr hold_buffers
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file eco_b overflow_repaired]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -global_routing
report_stage_timing eco_b_grt_repaired
puts "eco_b: $hold_buffers hold buffers added on the new global routes"
detailed_route -output_drc [report_file eco_b drc] -droute_end_iter $route_iterations -verbose 1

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
write_db $::env(FLOW_BUILD)/eco_b_routed.odb

# Repair setup and slew by cell choice on the new extraction
# The new wires move every path a little, so the post-route swaps of
# revision A run again. They keep each cell's width, so no net is routed
# again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/eco_b_routed.spef
read_spef $::env(FLOW_BUILD)/eco_b_routed.spef
report_stage_timing eco_b_routed
repair_paths_by_cell $eco_setup_margin_ps $eco_passes
set slew_fixed [size_slew_drivers $eco_slew_limit_ps $eco_slew_margin_pct]
puts "eco_b: $slew_fixed drivers made stronger for slew"

# Write the final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $output.odb
write_def $output.def
write_verilog -remove_cells $physical_cells $output.v

# Report timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
report_stage_timing eco_b
report_worst_paths eco_b 20
set resolve_inputs [get_ports {resolve_valid resolve_data*}]
report_checks -path_delay max -scenes slow -from $resolve_inputs -group_path_count 5 -format end \
    > [report_file eco_b resolve_paths]
report_checks -path_delay min -scenes fast -from $resolve_inputs -group_path_count 5 -format end \
    >> [report_file eco_b resolve_paths]
report_checks -path_delay max -scenes slow -to [get_ports resolve_ready] -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 >> [report_file eco_b resolve_paths]
report_checks -path_delay min -scenes fast -to [get_ports resolve_ready] -format end >> [report_file eco_b resolve_paths]
report_cell_usage eco_b
report_slew_violations eco_b
