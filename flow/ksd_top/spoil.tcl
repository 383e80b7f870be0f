# A deliberately wrong top for the check's own demonstration: slice 2 turned by 90 degrees and one
# digit pin of slice 1 moved in front of slice 0. KSD_CHECK_DB -> spoiled.odb beside it.
read_db $::env(KSD_CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {gen_slice\\?\[2\\?\]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}
set moved [$block findBTerm {digit_data[512]}]
set reference [lindex [[lindex [[$block findBTerm {digit_data[0]}] getBPins] 0] getBoxes] 0]
set pin [lindex [$moved getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $moved]
odb::dbBox_create $pin $layer [expr {[$reference xMin] + 96}] [$reference yMin] [expr {[$reference xMax] + 96}] [$reference yMax]
$pin setPlacementStatus FIRM
write_db [file dirname $::env(KSD_CHECK_DB)]/spoiled.odb
