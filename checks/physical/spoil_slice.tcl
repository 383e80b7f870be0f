# Spoiled copy of a slice for check-physical-fails: KSD_CHECK_DB in, KSD_SPOILED_DB out
source [file dirname [info script]]/cells.tcl
read_db $::env(KSD_CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization five points low: standard cells removed
set removed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$removed >= 0.05 * $core_area} break
    if {[cell_kind $master] ne "standard"} continue
    set removed [expr {$removed + [um [$master getWidth]] * [um [$master getHeight]]}]
    odb::dbInst_destroy $inst
}

# 40% of the remaining standard cells in SLVT, enough to break the whole block's share too
set standard {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "standard"} { lappend standard $inst }
}
set wanted [expr {int(ceil(0.4 * [llength $standard]))}]
set swapped 0
foreach inst $standard {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {[vt_flavour $name] eq "SLVT"} {
        incr swapped
        continue
    }
    regsub {_(L|R)$} $name _SL twin
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "spoiled slice: $removed um2 of cells removed, $swapped of [llength $standard] cells in SLVT"

# One north pin moved to the middle of the south edge
set bterm [$block findBTerm digit_n_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
$pin setPlacementStatus FIRM

write_db $::env(KSD_SPOILED_DB)
