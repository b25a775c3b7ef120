# ECO faults for the disturbed instance check

# Write a faulted copy of a database with a clock tree (FAULT_DB) in which 5 %
# of the logic cells are moved by 1 um, one flop is moved 20 um, another flop
# is put on a different leaf net, a flop is added, a clock tree buffer is
# resized and a macro is moved. With LEGAL_DB set in place of FAULT_DB, the
# copy instead gets an ECO that stays inside the limits: 1 % of the logic
# cells moved, 20 cells resized, 20 buffers added and one flop moved 5 um on
# its own leaf.
source $::env(FLOW_SETUP)
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock tree cells and the flops' leaf nets
set clock_cells {}
set leaves {}
set nets {}
foreach port {core_clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp {^(DFF|SDF)} $master]} {
            dict set leaves [$inst getName] $net
            continue
        }
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        dict set clock_cells [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# Sort the instances into groups
set logic {}
set flops {}
set macros {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        continue
    }
    incr count
    if {[string match ${::spare_prefix}_* [$inst getName]]} {
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend flops $inst
    } elseif {![dict exists $clock_cells [$inst getName]]} {
        lappend logic $inst
    }
}
puts "disturbed_fault: $count instances, [llength $logic] logic cells, [llength $flops] flops, [dict size $clock_cells] clock tree cells"

proc shift {inst dx dy} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}

# Write the legal copy instead when asked
if {[info exists ::env(LEGAL_DB)]} {
    set moves [expr {$count / 100}]
    for {set index 0} {$index < $moves} {incr index} {
        shift [lindex $logic [expr {$index * 50}]] $dbu 0
    }
    set resized 0
    foreach inst [lrange $logic 1 end] {
        if {$resized == 20} {
            break
        }
        if {[regsub {_75t_R$} [[$inst getMaster] getName] {_75t_L} name] && [$inst swapMaster [$db findMaster $name]]} {
            incr resized
        }
    }
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
    lassign [[lindex $logic 0] getLocation] x y
    for {set index 0} {$index < 20} {incr index} {
        set buffer [odb::dbInst_create $block $buffer_master eco_buffer_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    shift [lindex $flops 0] [expr {5 * $dbu}] 0
    puts "disturbed_fault: legal copy with $moves cells moved 1 um, $resized resized to LVT, 20 buffers added, [[lindex $flops 0] getName] moved 5 um"
    write_db $::env(LEGAL_DB)
    exit
}

# Move 5 % of the logic cells by 1 um
set moves [expr {($count * 5 + 99) / 100}]
for {set index 0} {$index < $moves} {incr index} {
    shift [lindex $logic [expr {$index * 10}]] $dbu 0
}
puts "disturbed_fault: $moves logic cells moved 1 um"

# Move one flop 20 um
set far_flop [lindex $flops 0]
shift $far_flop [expr {20 * $dbu}] 0
puts "disturbed_fault: [$far_flop getName] moved 20 um"

# Put another flop on a different leaf
set flop [lindex $flops 1]
set clock_pin [$flop findITerm CLK]
set own_leaf [$clock_pin getNet]
foreach other [lrange $flops 2 end] {
    set other_leaf [[$other findITerm CLK] getNet]
    if {[$other_leaf getName] ne [$own_leaf getName]} {
        $clock_pin disconnect
        $clock_pin connect $other_leaf
        puts "disturbed_fault: [$flop getName] moved from [$own_leaf getName] to [$other_leaf getName]"
        break
    }
}

# Add a flop
set added [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] eco_added_flop]
lassign [$far_flop getLocation] x y
$added setLocation $x $y
$added setPlacementStatus PLACED
puts "disturbed_fault: eco_added_flop added"

# Resize a clock tree buffer
dict for {name inst} $clock_cells {
    if {[[$inst getMaster] getName] eq "BUFx8_ASAP7_75t_L"} {
        $inst swapMaster [$db findMaster BUFx12_ASAP7_75t_L]
        puts "disturbed_fault: $name resized to BUFx12_ASAP7_75t_L"
        break
    }
}

# Move a macro one row up
set macro [lindex $macros 0]
shift $macro 0 [[[lindex [$block getRows] 0] getSite] getHeight]
puts "disturbed_fault: [$macro getName] moved one row up"

write_db $::env(FAULT_DB)
