# Power grid of ksd_slice: 2_floorplan.odb -> 3_pdn.odb
# Rails on M1 and M2, straps on M5 and M6, supply pins on M6 where the top's M7 straps land.
# The macros' supply pins are M4 rails, reached from the M5 straps above them.
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 2_floorplan]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells. The M2 rails are thin (about 46 ohm/um), so the drop follows the length of rail
# between two M2-M5 vias, and the rows that end beside a macro reach a strap on one side only.
# With M5 every 5.4 um a macro clock buffer (BUFx12f) at the end of such a row dropped 1.03%, and
# 0.67% with M5 every 3.6 um. At 2.7 um the via stacks took enough M3 and M4 tracks that global
# routing had not converged after 30 minutes (3 minutes at 5.4 um).
define_pdn_grid -name core -voltage_domains Core -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks and digit buffers. Each draws about 11 mA through its M4 rails. With only the core's M5 straps
# (5.4 um pitch), a digit buffer, 8.4 um wide, met one or two straps and dropped 1.5%. Wide M5 straps
# every 0.96 um over each macro, clear of the pins along its west edge, take the current up to M6.
# M6 at half its pitch overflowed global routing, so it stays at 5.4 um. No halo: a halo cuts the
# core's M5 straps back from the macro, and the rails of the row beside it then meet no strap.
define_pdn_grid -name macros -voltage_domains Core -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.264 -pitch 0.96 -offset 0.96
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M4 pads on the macro rails. pdngen fills each M4-M5 via to the rail's height of 0.096 um, four M4
# widths, and the kit deck's M4.W.3 allows only odd multiples of the width. The macros have no
# layout, so in the GDS the pads stand alone and each one breaks the rule. We rebuild every such
# via with one row of cuts in a pad one width lower (0.072 um), which stays inside the rail.
set block [ord::get_db_block]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set rebuilt {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            set pad [lsearch -inline -exact -index 0 [lmap shape [$via getBoxes] {
                list [[$shape getTechLayer] getName] [$shape getDY]
            }] M4]
            if {$pad eq "" || [lindex $pad 1] % (2 * $m4_width) != 0} continue
            lappend rebuilt [list $swire $box $via [expr {[lindex $pad 1] - $m4_width}]]
        }
    }
}
foreach entry $rebuilt {
    lassign $entry swire box via height
    set name [$via getName]_pad$height
    set narrow [$block findVia $name]
    if {$narrow eq "NULL"} {
        set narrow [odb::dbVia_create $block $name]
        foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] eq "M4"} {
                set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
        set cuts {}
        foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getName] eq "M4"} {
                odb::dbBox_create $narrow $layer [$shape xMin] [expr {$middle - $height / 2}] [$shape xMax] [expr {$middle + $height / 2}]
            } elseif {[$layer getType] eq "CUT"} {
                set cut [list [$shape xMin] [$shape xMax] [$shape getDY]]
                if {$cut in $cuts} continue
                lappend cuts $cut
                set half [expr {[$shape getDY] / 2}]
                odb::dbBox_create $narrow $layer [$shape xMin] [expr {$middle - $half}] [$shape xMax] [expr {$middle + $half}]
            } else {
                odb::dbBox_create $narrow $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    lassign [$box getViaXY] x y
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $narrow $x $y $type
}
puts "M4 pads narrowed: [llength $rebuilt]"

# Every supply pin on its net, and both nets joined from pin to rail
check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { stop "power grid of $net: $message" }
}

write_db [stage_db 3_pdn]
