# Every instance of a database with its master, place, orientation and status: KSD_DB -> KSD_OUT
read_db $::env(KSD_DB)
set stream [open $::env(KSD_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] "\t"]
}
close $stream
