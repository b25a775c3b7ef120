# Floorplan

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

read_physical_views
read_timing_views
read_db $::env(STAGE_INPUT)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline
# The utilization counts cells and macros over the core less the keep-out.
# The die is exactly 3:2, so its height is solved with the core margin taken
# off both sides, and rounded up to a multiple of two rows, which puts both
# sides on whole rows and sites.
set keepout_share [expr {$keepout_fraction_x * $keepout_fraction_y}]
set free_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_area [expr {$free_area / (1.0 - $keepout_share)}]
set ratio [expr {1.0 / $aspect_ratio}]
set linear [expr {2 * $core_margin * ($ratio + 1.0)}]
set constant [expr {4 * $core_margin * $core_margin - $core_area}]
set height [expr {($linear + sqrt($linear * $linear - 4 * $ratio * $constant)) / (2 * $ratio)}]
set die_height [expr {ceil($height / 0.54) * 0.54}]
set die_width [expr {$ratio * $die_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um for %.0f %% over the core less the keep-out" \
    $cell_area $macro_area $die_width $die_height [expr {100 * $core_utilization}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros, pins and blockages
source flow/predictor/floorplan.tcl

# Insert taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex $place_vts 0] \
    -endcap_master TAPCELL_ASAP7_75t_[lindex $place_vts 0] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give every tie load its own tie cell
foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
    set lib_cell [lindex [get_lib_cells ${cell}_ASAP7_75t_[lindex $place_vts 0]] 0]
    repair_tie_fanout -separation 2 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$pin
}

check_macros
write_db $::env(STAGE_OUTPUT)
