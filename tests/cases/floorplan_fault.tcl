# Floorplan faults for the floorplan check

# Write a copy of the placed database with three faults that the floorplan
# check must report: a weight table turned to face away from its channel, a
# request pin moved to the south edge, and the M3 blockage of the keep-out
# removed, and the ring clock's scan output taken from the end of a core
# clock chain. A copy of the floorplan gets 3,000 extra decap cells, about
# 2 % of the free area, so that its starting utilization is off target.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Turn the first mirrored weight table back to R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {weight} [$inst getName]] && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
        puts "floorplan_fault: [$inst getName] turned to R0"
        break
    }
}

# Move request_valid to the south edge
set bpin [lindex [[$block findBTerm request_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm request_valid]]
odb::dbBox_create $bpin $layer 20000 0 [expr {20000 + $width}] $height
$bpin setPlacementStatus PLACED
puts "floorplan_fault: request_valid moved to the south edge"

# Remove the keep-out's M3 blockage
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
        puts "floorplan_fault: M3 blockage removed"
        break
    }
}

# Feed scan_out[7] from the end of chain 0
set ring_output [[$block findInst scan_out_buffer_7] findITerm A]
set core_end [[[$block findInst scan_out_buffer_0] findITerm A] getNet]
$ring_output disconnect
$ring_output connect $core_end
puts "floorplan_fault: scan_out\[7\] fed from the end of chain 0"

write_db $::env(FAULT_DB)

# Add cell area to a copy of the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set decap [$floorplan findMaster DECAPx10_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
    odb::dbInst_create $floorplan_block $decap "fault_decap_$index"
}
odb::write_db $floorplan $::env(FAULT_FLOORPLAN_DB)
puts "floorplan_fault: 3000 decap cells added to the floorplan copy"

