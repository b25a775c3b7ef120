# Timing corners and parasitics

# Read the Liberty views of every corner
# Standard cells come first, so that the session keeps their ps and fF units.
# The kit's FF view of the XOR cells has more arcs than its SS view (STA-1111),
# and each corner reads the same typical SRAM view again (STA-1140).
proc read_timing_views {} {
    source $::platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach vt $::place_vts {
            foreach lib [cell_liberty $vt $corner] {
                read_liberty -corner $corner $lib
            }
        }
        foreach macro $::macro_masters {
            read_liberty -corner $corner [macro_liberty $macro]
        }
    }
}

# Read a mode's constraints and fail on any warning
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING[^\n]*} $log]
    if {[llength $warnings]} {
        error "constraints: $sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
    }
    puts "constraints: $sdc read without warnings"
}

# Set layer and wire parasitics
# The platform gives M8 and M9 no resistance, which stops the grid's own drop
# analysis (PSM-0021), so they get the extraction rules' values. The clock
# wire model of 51 ohm/um is replaced by the M5 values, because clock nets are
# routed on M5 and above.
proc set_wire_models {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer $::clock_wire_layer
}
