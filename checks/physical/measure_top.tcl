# Measures a top database for the physical checks: KSD_CHECK_DB in, KSD_FACTS out
source [file dirname [info script]]/cells.tcl
read_db $::env(KSD_CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(KSD_FACTS) w]
puts $out "database $::env(KSD_CHECK_DB)"

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

# Notch: the placement blockage in the die's upper-right corner, whose lower-left corner is
# the meeting point of the two inner edges
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
        set notch [list [$box xMin] [$box yMin]]
    }
}
if {[llength $notch]} {
    lassign $notch notch_x notch_y
    puts $out [format "notch %.3f %.3f" [um $notch_x] [um $notch_y]]
}

# Slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ksd_slice"} continue
    set box [$inst getBBox]
    if {![regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        puts $out "slice_unnamed [$inst getName]"
        continue
    }
    dict set slices $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $out [format "slice %d %s %.3f %.3f %.3f %.3f" $index [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

write_cell_facts $block $out

# Pin sides. Fill pins on the long arm's outer edge (south, east of the corner block), AXI pins on the
# short arm's outer edge (west, above the corner block), and each slice's digit and credit pins on
# the inner edge within that slice's extent: the long arm's top edge or the short arm's right edge.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set slice ""
    if {[string match fill_* $name]} {
        set wanted fill
    } elseif {[string match s_axi_* $name]} {
        set wanted axi
    } elseif {[regexp {^(digit_valid|digit_last|credit_return)\[(\d+)\]$} $name -> kind bit]} {
        set slice $bit
    } elseif {[regexp {^digit_count\[(\d+)\]$} $name -> bit]} {
        set slice [expr {$bit / 4}]
    } elseif {[regexp {^digit_data\[(\d+)\]$} $name -> bit]} {
        set slice [expr {$bit / 512}]
    } else {
        continue
    }
    if {$slice ne ""} { set wanted front$slice }

    set box [$bterm getBBox]
    set good 0
    if {![llength [$bterm getBPins]] || ![llength $notch]} {
        set good 0
    } elseif {$wanted eq "fill"} {
        set good [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $notch_x}]
    } elseif {$wanted eq "axi"} {
        set good [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $notch_y}]
    } elseif {[dict exists $slices $slice]} {
        lassign [dict get $slices $slice] sx0 sy0 sx1 sy1
        if {$slice < 4} {
            set good [expr {[$box yMax] == $notch_y && [$box xMin] >= $sx0 && [$box xMax] <= $sx1}]
        } else {
            set good [expr {[$box xMax] == $notch_x && [$box yMin] >= $sy0 && [$box yMax] <= $sy1}]
        }
    }
    puts $out [format "pin %s %s %s %.3f %.3f" [expr {$good ? "ok" : "off"}] $wanted $name \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

puts $out end
close $out
