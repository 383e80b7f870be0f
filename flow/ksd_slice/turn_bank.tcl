# Writes a copy of a placed slice with one bank turned by 90 degrees, for check_targets to refuse
read_db $::env(KSD_CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
    }
}
write_db [file dirname $::env(KSD_CHECK_DB)]/turned_bank.odb
