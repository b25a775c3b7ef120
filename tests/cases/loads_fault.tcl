# Unloaded buffer for the placement stage's load check

# Add a buffer whose output drives nothing to a copy of a placed database,
# and run the stage's check on it, which must stop with an error.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source $::env(FLOW_SETUP)
read_db $::env(DB)
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] loads_fault_buffer]
set source_net [[lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R" ? $inst : [continue]}}] 0] findITerm A]
[$buffer findITerm A] connect [$source_net getNet]
[$buffer findITerm Y] connect [odb::dbNet_create $block loads_fault_net]
puts "loads_fault: loads_fault_buffer added with no load"
check_loads
