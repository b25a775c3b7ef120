# Clock gate Liberty mend

# Read the kit's clock gates without the when condition
# The CLK to GCLK fall arc of the ICG cells holds a when condition that a gate
# held open (scan_enable at 1 in shift mode) makes true, and OpenSTA then
# disables the default arc, which holds the rise, so no rising edge passes the
# gate. Each sequential Liberty is read from a copy without that condition, as
# the sign-off reads it. On the release 1.0 build the shift-mode mean core_clk
# arrival at slow was 271.9 ps without the copy and 277.8 ps in the sign-off.
rename cell_liberty kit_cell_liberty
proc cell_liberty {vt corner} {
    set folder $::env(FLOW_BUILD)/liberty
    file mkdir $folder
    set files {}
    foreach file [kit_cell_liberty $vt $corner] {
        if {[file extension $file] ne ".lib"} {
            lappend files $file
            continue
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$count} {
            lappend files $file
            continue
        }
        set copy $folder/[file tail $file]
        set handle [open $copy.[pid] w]
        puts -nonewline $handle $text
        close $handle
        file rename -force $copy.[pid] $copy
        lappend files $copy
    }
    return $files
}
