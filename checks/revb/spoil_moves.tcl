# Spoiled revision B database for check-revb-changes-fails: every eighth placed instance but fill moved
# by one site, just over the limit in the slice (taps and macros are fixed). KSD_DB -> KSD_OUT
read_db $::env(KSD_DB)
set count 0
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[incr count] % 8} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    incr moved
}
puts "spoiled: $moved of $count placed instances moved"
write_db $::env(KSD_OUT)
