# Spare cell faults for the spare check

# Write a copy of a database without the first spare group and one cell of
# another, with one spare's output driving a functional net, one spare input
# off its tie and one spare moved by a row.
source flow/lib/platform.tcl
source $::env(FLOW_SETUP)
read_db $::env(DB)
set block [ord::get_db_block]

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
