# Spoiled revision B database for check-revb-changes-fails: every ninth instance but fill moved by one
# site, 11% of them, over the limit. KSD_DB -> KSD_OUT
read_db $::env(KSD_DB)
set count 0
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[incr count] % 9} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    incr moved
}
puts "spoiled: $moved of $count instances moved"
write_db $::env(KSD_OUT)
