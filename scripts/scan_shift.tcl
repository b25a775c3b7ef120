# Scan shift simulation

source flow/lib/platform.tcl
source scripts/netlist_sim.tcl
set sim_tag scan_shift
set start_time [clock seconds]

foreach name {NETLIST_DB CHAIN_LIST} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {[info exists ::env(NETSIM_DIR)]} {
    set work $::env(NETSIM_DIR)
} else {
    set work build/netsim/scan_shift
}
file mkdir $work
set bench scripts/scan_shift_tb.sv
require_file $bench
require_file $::env(CHAIN_LIST)

# Read the chain list
set chains [dict create]
set handle [open $::env(CHAIN_LIST)]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> index clock length first last]} {
        close $handle
        fail "unreadable chain list line '$line'"
    }
    if {[dict exists $chains $index]} {
        close $handle
        fail "chain $index is listed twice"
    }
    dict set chains $index [dict create clock $clock length $length first $first last $last]
}
close $handle

# Count the scan flops and compare them with the list
set removed [read_sim_database $::env(NETLIST_DB)]
set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        incr scan_flops
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr ports
    }
}
set listed 0
set longest 0
for {set index 0} {$index < $ports} {incr index} {
    if {![dict exists $chains $index]} {
        fail "chain $index of $ports is not in the chain list"
    }
    set chain [dict get $chains $index]
    foreach end {first last} {
        set inst [$block findInst [dict get $chain $end]]
        if {$inst eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} {
            fail "the $end flop of chain $index, [dict get $chain $end], is no scan flop of the netlist"
        }
    }
    incr listed [dict get $chain length]
    set longest [expr {max($longest, [dict get $chain length])}]
}
if {[dict size $chains] != $ports} {
    fail "the chain list has [dict size $chains] chains for $ports scan inputs"
}
puts "scan_shift: $ports chains of $listed flops in the list, $scan_flops scan flops in the netlist"
if {$listed != $scan_flops} {
    fail "the chain lengths add up to $listed, the netlist has $scan_flops scan flops"
}

# Write the netlist and its cell models
set netlist $work/netlist.v
write_sim_netlist $netlist
puts "scan_shift: netlist $netlist, $removed physical-only cells left out"
set macro_files [write_cell_library $work/cells.v]
check_cell_models $work

# Compile
set binary $work/scan_shift.vvp
file delete $binary
if {[catch {exec timeout 600 iverilog -g2012 -o $binary -s scan_shift_tb -Pscan_shift_tb.MAX_LENGTH=$longest \
                $bench $netlist $work/cells.v {*}$macro_files 2>@1} message]} {
    fail "the netlist does not compile: $message"
}
puts "scan_shift: netlist written and compiled in [expr {[clock seconds] - $start_time}] s"

# Shift every chain
set arguments {}
dict for {index chain} $chains {
    lappend arguments +length$index=[dict get $chain length]
    puts "scan_shift: chain $index on [dict get $chain clock], [dict get $chain length] flops"
}
set time_limit [expr {[info exists ::env(NETSIM_TIME_LIMIT)] ? $::env(NETSIM_TIME_LIMIT) : 1800}]
set simulation_start [clock seconds]
set passed [run_simulation [list vvp -n $binary {*}$arguments] $time_limit "scan_shift: bench PASS"]
puts "scan_shift: simulation took [expr {[clock seconds] - $simulation_start}] s, [expr {[clock seconds] - $start_time}] s in all"
if {!$passed} {
    set failed {}
    set reason ""
    set previous ""
    foreach line $simulation_lines {
        if {[regexp {^scan_shift: chain (\d+), .* FAIL$} $line -> index]} {
            lappend failed $index
        }
        if {[string match "scan_shift: bench FAIL*" $line]} {
            set reason [string range $previous [string length "scan_shift: "] end]
        }
        set previous $line
    }
    if {[llength $failed] > 0} {
        fail "wrong bits out of chain [join $failed {, chain }]"
    } elseif {$reason ne ""} {
        fail $reason
    }
    fail "the simulation did not finish"
}
puts "scan_shift: PASS"
