# SLVT fault for the threshold voltage check

# Write a copy of a database with every third standard cell swapped to its
# SLVT twin, a third of the cells against the 25 % limit.
source flow/lib/platform.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Read the SLVT cells unless the database holds them already
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef [cell_lef SL]
}

# Swap every third logic cell
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]] || [$inst isDoNotTouch]} {
        continue
    }
    if {[incr index] % 3} {
        continue
    }
    if {[regsub {_75t_(R|L)$} [$master getName] {_75t_SL} name]} {
        set twin [$db findMaster $name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "vt_share_fault: $swapped of $index standard cells swapped to SLVT"

write_db $::env(FAULT_DB)
