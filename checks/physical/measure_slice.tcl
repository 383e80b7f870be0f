# Measures a slice database for the physical checks: KSD_CHECK_DB in, KSD_FACTS out
source [file dirname [info script]]/cells.tcl
read_db $::env(KSD_CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(KSD_FACTS) w]
puts $out "database $::env(KSD_CHECK_DB)"

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $out [format "core %.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

write_cell_facts $block $out

# Pin sides: a pin is on an edge when its shape touches that edge of the die
set half_width [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        puts $out "supply $name [$bterm getSigType] [join [lsort -unique $layers] ,]"
        continue
    }
    if {[string match digit_n_* $name] || $name eq "credit_n"} {
        set wanted north
    } elseif {[string match digit_e_* $name] || $name eq "credit_e"} {
        set wanted east
    } elseif {[regexp {^(fill_|cfg_|scan_|status_)} $name] || $name in {clk rst_n}} {
        set wanted south_west
    } else {
        set wanted none
    }
    set box [$bterm getBBox]
    set found {}
    if {![llength [$bterm getBPins]]} {
        lappend found unplaced
    } else {
        if {[$box yMax] == [$die yMax]} { lappend found north }
        if {[$box xMax] == [$die xMax]} { lappend found east }
        if {[$box yMin] == [$die yMin]} {
            lappend found [expr {[$box xMax] <= $half_width ? "south_west" : "south_east"}]
        }
        if {[$box xMin] == [$die xMin]} { lappend found west }
        if {![llength $found]} { lappend found inside }
    }
    set status [expr {$wanted in $found ? "ok" : "off"}]
    puts $out [format "pin %s %s %s %s %.3f %.3f" $status $wanted $name [join $found ,] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

puts $out end
close $out
