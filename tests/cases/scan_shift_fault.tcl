# Scan chain faults for the scan shift simulation

# Write a copy of a stitched database with two broken chains that the scan
# shift simulation must report: the middle flop of chain 3 takes its scan
# input from a tie cell, and chain 5 skips its middle flop, so it is one
# flop shorter than the chain list says.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc read_chain {path index} {
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+)\s+(\S+)} $line -> chain length first] && $chain == $index} {
            close $handle
            return [list $length $first]
        }
    }
    close $handle
    error "scan_shift_fault: no chain $index in $path"
}

# Follow a flop's output through buffers to the next scan input
# The output may fan out to logic and to several buffers, and hold repair
# can put a string of buffers in front of a scan input, so every buffer
# branch is searched.
proc next_scan_input {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "scan_shift_fault: no scan input after [$inst getName]"
}

proc middle_flop {index} {
    lassign [read_chain $::env(CHAIN_LIST) $index] length first
    set inst [$::block findInst $first]
    for {set step 0} {$step < $length / 2} {incr step} {
        set inst [[next_scan_input $inst] getInst]
    }
    return $inst
}

# Tie the scan input of chain 3's middle flop low
set victim [middle_flop 3]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $low
puts "scan_shift_fault: chain 3, scan input of [$victim getName] tied low"

# Take chain 5 around its middle flop
set skipped [middle_flop 5]
set before [[$skipped findITerm SI] getNet]
set after [next_scan_input $skipped]
$after disconnect
$after connect $before
puts "scan_shift_fault: chain 5 skips [$skipped getName], one flop short"

write_db $::env(FAULT_DB)
