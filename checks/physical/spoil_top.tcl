# Spoiled copy of the top for check-physical-fails: KSD_CHECK_DB in, KSD_SPOILED_DB out
read_db $::env(KSD_CHECK_DB)
set block [ord::get_db_block]

# Slice 2 moved 4 um east, which widens its channel to slice 1 and keeps its pins in front of it
foreach inst [$block getInsts] {
    if {[regexp {gen_slice\\?\[2\\?\]} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
        $inst setPlacementStatus FIRM
    }
}

# The valid pin of slice 5 moved in front of slice 6
set bterm [$block findBTerm {digit_valid[5]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 114.0]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$corners
$pin setPlacementStatus FIRM

write_db $::env(KSD_SPOILED_DB)
