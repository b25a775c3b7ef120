# Clock skew fault for the clock skew check

# Write a copy of a database with a clock tree in which one leaf net of
# core_clk reaches its flops through a chain of 16 buffers. The chain adds
# well over 80 ps at every corner, so the skew limit fails wherever the leaf
# sits in the tree.
read_db $::env(DB)
set block [ord::get_db_block]
set chain_length 16
set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Find the first leaf net of core_clk that drives flops only
set leaf ""
set nets [list [[$block findBTerm core_clk] getNet]]
while {$leaf eq "" && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend sinks $iterm
            continue
        }
        incr others
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    if {$others == 0 && [llength $sinks] >= 5} {
        set leaf $net
    }
}
if {$leaf eq ""} {
    error "clock_skew_fault: no leaf net of core_clk with flops only in $::env(DB)"
}

# Put the chain between the leaf's driver and its flops
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
    }
}
set input $leaf
for {set index 0} {$index < $chain_length} {incr index} {
    set buffer [odb::dbInst_create $block $chain_master clock_fault_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block clock_fault_net_$index]
    [$buffer findITerm Y] connect $input
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
}
puts "clock_skew_fault: [llength $sinks] flops on [$leaf getName] moved behind $chain_length buffers"

write_db $::env(FAULT_DB)
