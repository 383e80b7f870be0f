# Power grid of ksd_top: 2_floorplan.odb -> 3_pdn.odb
# Rails and M5/M6 straps in the top's rows, M7 over everything, M8/M9 mesh fed at the bumps

source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 2_floorplan]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top rows and the mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing [expr {$grid_m5_pitch / 2 - $grid_m5_width}] \
    -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 and M9 at half the first pitch (12.8 um): the top's drop read 2.96% on VDD and 3.50% on VSS
# (run top-route-4), about 60% of it in these two layers, against the top's share of 2.0%
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts 78 nm apart: pdngen's default spacing breaks the kit's via rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the M7 straps above them
define_pdn_grid -macro -cells ksd_slice -name slice_grid -voltage_domains CORE -halo "$row_halo $row_halo $row_halo $row_halo"
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

# No pin may touch or come within its layer's spacing of supply metal: pdngen draws over placed pins
# without a word, and the router cannot move either. Supply shapes, via layers included, are taken
# against the pins near them in 5 um bins.
proc shape_boxes {sbox} {
    if {![$sbox isVia]} { return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]] }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    lassign [$sbox getViaXY] vx vy
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
    }
    return $boxes
}
set block [ord::get_db_block]
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set entry [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
                for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                    dict lappend pins "$bx $by" $entry
                }
            }
        }
    }
}
set clashes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            foreach shape [shape_boxes $sbox] {
                lassign $shape layer x0 y0 x1 y1
                set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
                for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
                    for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
                        if {![dict exists $pins "$bx $by"]} continue
                        foreach entry [dict get $pins "$bx $by"] {
                            lassign $entry name pin_layer px0 py0 px1 py1
                            if {$pin_layer ne $layer} continue
                            set gap_x [expr {max($px0 - $x1, $x0 - $px1)}]
                            set gap_y [expr {max($py0 - $y1, $y0 - $py1)}]
                            if {max($gap_x, $gap_y) < $spacing} { dict set clashes "$name $net_name" $entry }
                        }
                    }
                }
            }
        }
    }
}
dict for {key entry} $clashes { puts "ERROR: pin [lindex $key 0] on [lindex $entry 1] touches or nears [lindex $key 1] metal" }
if {[dict size $clashes]} { stop "[dict size $clashes] pins touch or come within spacing of supply metal" }
puts "PDN pins clear of supply metal: [llength [$block getBTerms]] ports"
write_db [stage_db 3_pdn]
