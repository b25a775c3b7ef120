# Reset fault for the four-state reset simulation

# Write a copy of a database in which the core reset synchronizer flops have
# lost their asynchronous reset: their RESETN pins are tied high instead of
# reaching core_rst_n. The internal core reset then never asserts, so
# resolve_ready and most of the core keep their unknown start.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the port behind a pin, through buffers
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal] && [regexp {^(BUF|HB)} [[[$candidate getInst] getMaster] getName]]} {
                set next [[[$candidate getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] reset_fault_tie]
set high [odb::dbNet_create $block reset_fault_high]
[$tie findITerm H] connect $high
set cut 0
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESETN]
    if {$reset eq "NULL" || [source_port $reset] ne "core_rst_n"} {
        continue
    }
    $reset disconnect
    $reset connect $high
    puts "reset_xprop_fault: RESETN of [$inst getName] tied high"
    incr cut
}
if {$cut == 0} {
    error "reset_xprop_fault: no flop has its asynchronous reset from core_rst_n"
}

write_db $::env(FAULT_DB)
