# Scan flop swap

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source $::env(FLOW_SETUP)
set_thread_count $::env(NUM_THREADS)

# Read the netlist
read_physical_views
read_timing_views
read_verilog $::env(STAGE_INPUT)
link_design $design_name
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    error "scan: port $scan_enable_port has no net"
}

# Swap every flop that has a scan twin
# SDFH has QN only, like the DFFHQN that synthesis maps to, so D, CLK and QN
# keep their nets and the function is unchanged. SI is tied to the flop's own
# QN until the chains are stitched by location after placement, which gives
# every flop output the one SI load that stitching will give it.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Z]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} {
        continue
    }
    if {![dict exists $scan_flop_map $base]} {
        if {[string match DFF* $base]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    set output [$scan_inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_qn]
    }
    [$scan_inst findITerm SI] connect [$output getNet]
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, SE on $scan_enable_port, SI tied to own QN"

# Keep only the asynchronous reset flops unscanned
set unscanned {}
foreach name $kept {
    set master [[$block findInst $name] getMaster]
    if {![string match DFFASRHQN* [$master getName]]} {
        lappend unscanned "$name ([$master getName])"
    }
}
puts "scan: [llength $kept] flops left without scan: [join $kept {, }]"
if {[llength $unscanned]} {
    error "scan: flops without a scan twin: [join $unscanned {, }]"
}

# Check the shift constraints
# The database keeps no constraints, so this read only stops the stage on one
# that matches nothing in the scan netlist.
read_constraints $shift_sdc

write_db $::env(STAGE_OUTPUT)
