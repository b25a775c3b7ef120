# Worst setup path: clock skew and SLVT

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

# Load the SLVT cells beside RVT and LVT
set place_vts {R L SL}
read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef [cell_lef SL]
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_models

# Route globally again for the wire parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
estimate_parasitics -global_routing
set report $::env(REPORT)

# Report the worst setup path with its clock network delays
proc worst_path {report label} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
    sta::redirect_string_begin
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set ::path_endpoint $endpoint
    set target [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    report_checks -path_delay max -scenes slow -to $target -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 -no_line_splits
    set text [sta::redirect_string_end]
    set ::path_text $text
    set handle [open $report a]
    puts $handle "== $label\n$text"
    close $handle
    set arrivals [regexp -all -inline -line {([0-9.]+) \^ \S+/CLK \(} $text]
    if {[llength $arrivals] != 4} {
        error "path_options: no launch and capture clock pin in the $label report"
    }
    set launch [lindex $arrivals 1]
    set capture [expr {[lindex $arrivals 3] - [[sta::find_clock core_clk] period] * 1e12}]
    puts [format "path_options: %s slack %.1f ps from %s to %s, launch clock %.1f ps, capture clock %.1f ps" \
        $label $slack $startpoint $endpoint $launch $capture]
    return [list $slack $launch $capture]
}
file delete $report
lassign [worst_path $report "as built"] slack launch capture
puts [format "path_options: with launch and capture clocks equal the path would have %.1f ps" \
    [expr {$slack + $launch - $capture}]]

# Swap the worst path's data cells to SLVT and time it again
# The twin has the same footprint and pins, so the wires stay as they are.
proc path_cells {text} {
    set first [string first "/CLK (" $text]
    set text [string range $text $first [string first "data arrival time" $text $first]]
    set cells {}
    foreach {match inst} [regexp -all -inline -line {[\^v] (\S+)/[A-Z0-9]+ \([A-Za-z0-9_]+\)$} $text] {
        if {$inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}
set endpoint $::path_endpoint
set swapped 0
foreach name [path_cells $::path_text] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[regsub {_75t_(R|L)$} [[$inst getMaster] getName] {_75t_SL} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
lassign [worst_path $report "path cells in SLVT"] slack_slvt launch_slvt capture_slvt
set target [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
set same [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $target] 0] slack]
puts [format "path_options: %d cells of the path swapped to SLVT, its endpoint then has %.1f ps, the block's worst path %.1f ps" \
    $swapped $same $slack_slvt]
