# Spoiled revision B database for check-revb-latency-fails: the clock buffer with the most sinks one
# size smaller. KSD_DB -> KSD_OUT
read_db $::env(KSD_DB)
set best ""
set most 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUFx*f_ASAP7* [[$driver getMaster] getName]] && ![string match BUFx*_ASAP7* [[$driver getMaster] getName]]} continue
    if {[$net getITermCount] > $most} {
        set most [$net getITermCount]
        set best $driver
    }
}
if {$best eq ""} { error "no clock buffer found" }
set master [[$best getMaster] getName]
set smaller [regsub {BUFx[0-9]+f?_} $master BUFx2_]
$best swapMaster [[ord::get_db] findMaster $smaller]
puts "spoiled: [$best getName] from $master to $smaller, driving $most pins"
write_db $::env(KSD_OUT)
