# Bump feed points for sign-off's drop analysis, from the M9 straps of 3_pdn.odb:
# prints the [power] sources lines of signoff/ksd_top.toml into reports/bump_sources.toml.
# Each rail has a bump every bump_pitch um, the two arrays offset by half a pitch; a bump feeds each
# of its rail's M9 straps under its pad at two points, so that the pad's width counts.
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 3_pdn]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# The notch is the block's obstruction on M9
set notches {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M9"} continue
    lappend notches [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc inside_outline {x0 y0 x1 y1} {
    if {$x0 < 0 || $y0 < 0 || $x1 > $::die_w || $y1 > $::die_h} { return 0 }
    foreach notch $::notches {
        lassign $notch nx0 ny0 nx1 ny1
        if {$x1 > $nx0 && $x0 < $nx1 && $y1 > $ny0 && $y0 < $ny1} { return 0 }
    }
    return 1
}

set half [expr {$bump_size / 2}]
set out [open [report_file bump_sources.toml] w]
puts $out "# Written by flow/ksd_top/bumps.tcl from the power grid of ksd_top"
foreach {net offset} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set points {}
    for {set cy $offset} {$cy + $half <= $die_h} {set cy [expr {$cy + $bump_pitch}]} {
        for {set cx $offset} {$cx + $half <= $die_w} {set cx [expr {$cx + $bump_pitch}]} {
            if {![inside_outline [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]} continue
            foreach strap $straps {
                lassign $strap x y0 y1
                if {abs($x - $cx) > $half} continue
                foreach y [list [expr {$cy - $half / 2}] [expr {$cy + $half / 2}]] {
                    if {$y > $y0 && $y < $y1} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
                }
            }
        }
    }
    puts "$net: [llength $points] feed points"
    puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
