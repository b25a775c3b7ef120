# Spare cell faults for the spare check

# Write a copy of a database without the first spare group and one cell of
# another, with one spare's output driving a functional net, one spare input
# off its tie and one spare moved by a row.
#
# With USED_COPIES set to a folder instead, write copies of a routed database
# with lists of used spares (USED_SPARES). In the legal copy a nand2 and an inv
# of one group gate a logic input with a second signal. The faulted copy adds
# an unlisted buffer in a net, an unlisted tie cell driving a logic input, and
# listed spares with an open input, LOCKED, moved by a row and swapped to LVT.
# The faulted list for the legal copy names a missing spare, a spare twice, a
# logic cell and an unused spare, and holds a line without a function.
source flow/lib/platform.tcl
source $::env(FLOW_SETUP)
read_db $::env(DB)
set block [ord::get_db_block]

if {[info exists ::env(USED_COPIES)]} {
    set folder $::env(USED_COPIES)
    file mkdir $folder

    # Collect the logic inputs that a fix may take
    # Flops, clock gates, macros and spares are left out, and so are nets
    # without a driver or marked dont_touch.
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ${spare_prefix}_* [$inst getName]] || [$inst isDoNotTouch] ||
            [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]} {
            continue
        }
        set pin [$inst findITerm A]
        if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        if {![llength [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]]} {
            continue
        }
        lappend candidates [list {*}[$inst getLocation] $pin]
    }
    puts "spares_fault: [llength $candidates] logic inputs to take"

    # Take the free logic input nearest a spare
    set taken {}
    proc nearest_input {spare} {
        lassign [[$::block findInst $spare] getLocation] x y
        set best ""
        set best_distance {}
        foreach candidate $::candidates {
            lassign $candidate cx cy pin
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {($best_distance eq "" || $distance < $best_distance) && $pin ni $::taken} {
                set best $pin
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "spares_fault: no logic input left near $spare"
        }
        lappend ::taken $best
        return $best
    }

    proc pin_name {iterm} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    proc output_of {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
    }

    # Move a pin to another net, or to none
    # dbITerm refuses to touch a dont_touch cell or net, so the marks are
    # lifted for the move. The nets get theirs back, but the cell is left
    # unmarked, as a fix that clears the mark on a spare leaves it.
    proc move_pin {iterm net} {
        set inst [$iterm getInst]
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        set marked [expr {$old ne "NULL" && [$old isDoNotTouch]}]
        if {$marked} {
            $old setDoNotTouch 0
        }
        $iterm disconnect
        if {$net ne ""} {
            set protected [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $protected
        }
        if {$marked} {
            $old setDoNotTouch 1
        }
    }

    # Write a list of used spares
    proc write_list {path database lines} {
        set handle [open $path w]
        puts $handle "# Spares used in $database, written by tests/cases/spares_fault.tcl"
        foreach line $lines {
            puts $handle $line
        }
        close $handle
        puts "spares_fault: $path, [llength $lines] lines"
    }

    # Gate a logic input with a second signal through nand2 and inv
    set gate ${spare_prefix}_20
    set load [nearest_input ${gate}_nand2]
    set other [nearest_input ${gate}_nand2]
    while {[$other getNet] eq [$load getNet]} {
        set other [nearest_input ${gate}_nand2]
    }
    set nand [$block findInst ${gate}_nand2]
    set inv [$block findInst ${gate}_inv]
    set stage [odb::dbNet_create $block test_gate_nand]
    set gated [odb::dbNet_create $block test_gate_and]
    move_pin [$nand findITerm A] [$load getNet]
    move_pin [$nand findITerm B] [$other getNet]
    move_pin [output_of $nand] $stage
    move_pin [$inv findITerm A] $stage
    move_pin [output_of $inv] $gated
    move_pin $load $gated
    puts "spares_fault: [pin_name $load] gated by ${gate}_nand2 and ${gate}_inv with [[$other getNet] getName]"
    set legal [list "${gate}_nand2 test gate, NAND stage" "${gate}_inv test gate, AND output"]
    write_db $folder/used_legal.odb
    write_list $folder/used_legal.txt used_legal.odb $legal

    # Write the faulted list
    set groups [llength [lmap inst [$block getInsts] {expr {[string match ${spare_prefix}_*_tie [$inst getName]] ? 1 : [continue]}}]]
    set absent [format "%s_%02d_nand2" $spare_prefix $groups]
    set logic [[lindex $candidates 0 2] getInst]
    write_list $folder/list_fault.txt used_legal.odb [concat $legal [list \
        "$absent spare of a group that does not exist" \
        "${gate}_inv named a second time" \
        "[$logic getName] logic cell, no spare" \
        "${spare_prefix}_40_xor2 listed but left on its tie" \
        "${spare_prefix}_41_nand2"]]

    # Put a spare in front of the logic input nearest it
    # Every input of the spare goes on the input's net, and its output drives
    # the input through a net of its own.
    proc use_spare {name} {
        set spare [$::block findInst $name]
        set load [nearest_input $name]
        set original [$load getNet]
        set split [odb::dbNet_create $::block test_$name]
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                move_pin $iterm $original
            }
        }
        move_pin [output_of $spare] $split
        move_pin $load $split
        return $spare
    }

    # Put a buffer that the list leaves out into a net
    set buffer [use_spare ${spare_prefix}_30_buf]
    $buffer setDoNotTouch 1
    puts "spares_fault: ${spare_prefix}_30_buf, not listed, drives a logic input"

    # Drive a logic input from a tie cell that the list leaves out
    set load [nearest_input ${spare_prefix}_31_tie]
    move_pin $load [$block findNet ${spare_prefix}_31_low]
    puts "spares_fault: ${spare_prefix}_31_tie, not listed, drives [pin_name $load]"

    # Leave an input of a listed nor2 on no net
    set nor [use_spare ${spare_prefix}_32_nor2]
    move_pin [$nor findITerm B] ""
    puts "spares_fault: ${spare_prefix}_32_nor2, listed, drives a logic input with B on no net"

    # Lock a listed inv in place
    set locked [use_spare ${spare_prefix}_33_inv]
    $locked setPlacementStatus LOCKED
    puts "spares_fault: ${spare_prefix}_33_inv, listed, drives a logic input and is LOCKED"

    # Move a listed buffer by a row
    set moved [use_spare ${spare_prefix}_34_buf]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation $x [expr {$y + 270}]
    $moved setPlacementStatus FIRM
    puts "spares_fault: ${spare_prefix}_34_buf, listed, drives a logic input and is moved by a row"

    # Swap a listed inv to LVT
    set swapped [use_spare ${spare_prefix}_35_inv]
    if {![$swapped swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]]} {
        error "spares_fault: ${spare_prefix}_35_inv not swapped"
    }
    puts "spares_fault: ${spare_prefix}_35_inv, listed, drives a logic input and is swapped to INVx2_ASAP7_75t_L"

    write_db $folder/used_fault.odb
    write_list $folder/used_fault.txt used_fault.odb [concat $legal [list \
        "${spare_prefix}_32_nor2 test gate, input left open" \
        "${spare_prefix}_33_inv test inversion, locked" \
        "${spare_prefix}_34_buf test buffer, moved" \
        "${spare_prefix}_35_inv test inversion, swapped"]]
    exit
}

# Lift dont_touch from the groups to be faulted
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_0\[0-3\]_" [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[regexp "^${spare_prefix}_0\[0-3\]_low\$" [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Remove the first group
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_00_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "spares_fault: no group ${spare_prefix}_00 to remove"
}

# Drive a functional input from a spare's output
set spare [$block findInst ${spare_prefix}_01_nand2]
set load ""
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set load $input
        break
    }
}
set net [odb::dbNet_create $block spare_fault_net]
$load disconnect
$load connect $net
[$spare findITerm Y] connect $net

# Remove one cell of another group
set lone [$block findInst ${spare_prefix}_04_xor2]
$lone setDoNotTouch 0
[$block findNet ${spare_prefix}_04_low] setDoNotTouch 0
odb::dbInst_destroy $lone

# Take one input off its tie and move one spare by a row
[[$block findInst ${spare_prefix}_02_nor2] findITerm A] disconnect
set moved [$block findInst ${spare_prefix}_03_inv]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 270}]
$moved setPlacementStatus FIRM

# Protect the faulted groups again
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_0\[1-3\]_" [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

write_db $::env(FAULT_DB)
puts "spares_fault: $removed cells of group 00 and ${spare_prefix}_04_xor2 removed, ${spare_prefix}_01_nand2 drives [[$load getInst] getName], ${spare_prefix}_02_nor2/A untied, ${spare_prefix}_03_inv moved"
