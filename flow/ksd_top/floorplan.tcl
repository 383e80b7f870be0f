# L-shaped floorplan of ksd_top around the inner-product array: 1_synth.odb -> 2_floorplan.odb

source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 1_synth]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {um} { return [expr {round($um * $::dbu)}] }
proc snap {um grid} { return [expr {round(round($um / $grid) * $grid * 1000) / 1000.0}] }

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_w [expr {[$site_master getWidth] / double($dbu)}]
set row_h [expr {[$site_master getHeight] / double($dbu)}]

# Slices by index
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ksd_slice"} continue
    if {![regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "slice [$inst getName] has no index" }
    dict set slices $index $inst
}
if {[dict size $slices] != 8} { error "expected 8 slices, found [dict size $slices]" }
set slice_master [[dict get $slices 0] getMaster]
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]

# Outline: long arm along the bottom, short arm up the left side. Each slice stands on a grid that
# holds the top's rows and the top's tracks of the slices' pin layers, so that every slice pin lies
# on a track: the router found no access to off-track pins of the first routed top (DRT-0073).
# Channels are at most the limit.
proc gcd {a b} { return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}] }
proc lcm {a b} { return [expr {$a / [gcd $a $b] * $b}] }
set grid_x [expr {[lcm [dbu $site_w] [[$tech findLayer $pin_layer_vertical] getPitchX]] / double($dbu)}]
set grid_y [expr {[lcm [dbu $row_h] [[$tech findLayer $pin_layer_horizontal] getPitchY]] / double($dbu)}]
proc on_grid {um grid direction} {
    set steps [expr {$um / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {round($steps * $grid * 1000) / 1000.0}]
}
puts "FLOORPLAN slice grid $grid_x x $grid_y um"
set arm_x0 [on_grid $outer_short $grid_x up]
set corner_w [snap [expr {$arm_x0 + $slice_w + $inner_strip}] $site_w]
set long_y0 [on_grid $outer_long $grid_y up]
set long_h [snap [expr {$long_y0 + $slice_h + $inner_strip}] $row_h]
set origin {}
set x [on_grid [expr {$corner_w + $channel}] $grid_x down]
for {set i 0} {$i < 4} {incr i} {
    dict set origin $i [list $x $long_y0]
    set x [on_grid [expr {$x + $slice_w + $channel}] $grid_x down]
}
set y [on_grid [expr {$long_h + $channel}] $grid_y down]
for {set i 0} {$i < 4} {incr i} {
    dict set origin [expr {$i + 4}] [list $arm_x0 $y]
    set y [on_grid [expr {$y + $slice_h + $channel}] $grid_y down]
}
set die_w [snap [expr {[lindex [dict get $origin 3] 0] + $slice_w + $end_margin}] $site_w]
set die_h [snap [expr {[lindex [dict get $origin 7] 1] + $slice_h + $end_margin}] $row_h]
puts "FLOORPLAN die $die_w x $die_h, corner block $corner_w x $long_h, notch from ($corner_w, $long_h)"

# Rows keep one row clear of the outer and inner edges, so that no rail straddles the outline
initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "0 $row_h $die_w [expr {$die_h - $row_h}]" -site $site
source $platform/openRoad/make_tracks.tcl

# Rows in the L only
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [dbu [expr {$long_h - $row_h}]]} {
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set sites [expr {[dbu $corner_w] / [$site_master getWidth]}]
        odb::dbRow_create $block $name $site_master 0 $y $orient HORIZONTAL $sites [$site_master getWidth]
    }
}

# Slices, upright only: FinFET cells must not turn
dict for {index inst} $slices {
    lassign [dict get $origin $index] x y
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts "FLOORPLAN slice $index [$inst getName] at ($x, $y) N"
}

# Notch of the array: no cells and no wires on any layer
set notch [list [dbu $corner_w] [dbu $long_h] [dbu $die_w] [dbu $die_h]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}$notch }
}

# Long-arm channels and the east end hold no cells: rows there would be too short for taps
proc cut_rows_across {x0 x1 y0 y1} {
    set site_dbu [$::site_master getWidth]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1]} continue
        if {[$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} continue
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$box xMin]
        set row_end [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set left [expr {([dbu $x0] - $row_x) / $site_dbu}]
        if {$left > 0} { odb::dbRow_create $::block ${name}_w $::site_master $row_x $y $orient HORIZONTAL $left $site_dbu }
        set start [expr {$row_x + (([dbu $x1] - $row_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set right [expr {($row_end - $start) / $site_dbu}]
        if {$right > 0} { odb::dbRow_create $::block ${name}_e $::site_master $start $y $orient HORIZONTAL $right $site_dbu }
    }
}
set channel_spans [list [list $corner_w [lindex [dict get $origin 0] 0]]]
for {set i 0} {$i < 3} {incr i} {
    lappend channel_spans [list [expr {[lindex [dict get $origin $i] 0] + $slice_w}] [lindex [dict get $origin [expr {$i + 1}]] 0]]
}
lappend channel_spans [list [expr {[lindex [dict get $origin 3] 0] + $slice_w}] $die_w]
foreach span $channel_spans {
    lassign $span x0 x1
    cut_rows_across $x0 $x1 [expr {$long_y0 - $row_halo}] [expr {$long_y0 + $slice_h + $row_halo}]
}

# Taps, after cutting the rows under the slices. Rows stop one row short of a slice's halo: the grid's
# straps end at the halo, so the rail at its edge would be fed only from the ends of its row.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $row_halo \
    -halo_width_y [expr {$row_halo + $row_h}]

# Pins. Each takes the free track nearest its place that keeps clear of the grid (config.tcl): M5 pins
# on the south and inner north edges clear of the M5 straps, M4 pins on the west edge clear of the row
# boundaries, where the first strap's via stacks leave M4 pads.
proc clear_of_grid {layer_name edge track} {
    set at [expr {$track / double($::dbu)}]
    if {$layer_name eq "M5" && $edge in {south inner_north}} {
        set step [expr {$::grid_m5_pitch / 2}]
        set phase [expr {fmod($at - $::grid_m5_offset, $step)}]
        if {$phase < 0} { set phase [expr {$phase + $step}] }
        return [expr {min($phase, $step - $phase) >= $::pin_strap_clearance - 1e-6}]
    }
    if {$layer_name eq "M4" && $edge eq "west"} {
        set phase [expr {fmod($at, $::row_h)}]
        return [expr {min($phase, $::row_h - $phase) >= $::pin_rail_clearance - 1e-6}]
    }
    return 1
}

proc port_layer_track {layer_name coordinate {edge ""}} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} { set tracks [$grid getGridX] } else { set tracks [$grid getGridY] }
    set best ""
    foreach track $tracks {
        if {$edge ne ""} {
            if {[dict exists $::used_tracks "$edge $layer_name $track"] || ![clear_of_grid $layer_name $edge $track]} continue
        }
        if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} { set best $track }
        if {$track > $coordinate && $best ne ""} break
    }
    if {$best eq ""} { error "no free $layer_name track near [expr {$coordinate / double($::dbu)}] um on the $edge edge" }
    if {$edge ne ""} { dict set ::used_tracks "$edge $layer_name $best" 1 }
    return $best
}
set used_tracks {}

proc pin_on_edge {name edge layer position} {
    set depth 0.4
    set layer_obj [$::tech findLayer $layer]
    set width [expr {[$layer_obj getWidth] / double($::dbu)}]
    switch $edge {
        south { set center [list $position [expr {$depth / 2}]]; set size [list $width $depth] }
        west { set center [list [expr {$depth / 2}] $position]; set size [list $depth $width] }
        inner_north { set center [list $position [expr {$::long_h - $depth / 2}]]; set size [list $width $depth] }
        inner_east { set center [list [expr {$::corner_w - $depth / 2}] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size -placed_status
}

proc bits {name count} {
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Fill on the long arm's outer edge; bits for the farthest slices lie farthest west
set order [lsort -command {apply {{a b} {
    lassign [dict get $::origin $a] ax ay
    lassign [dict get $::origin $b] bx by
    if {$ax != $bx} { return [expr {$ax < $bx ? -1 : 1}] }
    return [expr {$ay > $by ? -1 : ($ay < $by)}]
}}} [dict keys $origin]]
set fill_pins {}
foreach index $order {
    if {$index == 1} { lappend fill_pins fill_valid fill_ready fill_last }
    for {set bit 0} {$bit < 128} {incr bit} { lappend fill_pins "fill_data\[[expr {128 * $index + $bit}]\]" }
}
set x [expr {$fill_pin_center - [llength $fill_pins] * $fill_pin_pitch / 2}]
foreach name $fill_pins {
    pin_on_edge $name south $pin_layer_vertical [expr {[port_layer_track $pin_layer_vertical [dbu $x] south] / double($dbu)}]
    set x [expr {$x + $fill_pin_pitch}]
}
puts "FLOORPLAN fill pins on the south edge from [format %.1f [expr {$fill_pin_center - [llength $fill_pins] * $fill_pin_pitch / 2}]] to [format %.1f $x] um"

# AXI on the short arm's outer edge, centred on it
set axi_pins {}
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} { lappend axi_pins [$bterm getName] }
}
set axi_pins [lsort -dictionary $axi_pins]
lappend axi_pins axi_clk axi_rst_n
set axi_center [expr {($long_h + $die_h) / 2}]
set y [expr {$axi_center - [llength $axi_pins] * $axi_pin_pitch / 2}]
set axi_low $y
foreach name $axi_pins {
    pin_on_edge $name west $pin_layer_horizontal [expr {[port_layer_track $pin_layer_horizontal [dbu $y] west] / double($dbu)}]
    set y [expr {$y + $axi_pin_pitch}]
}
puts "FLOORPLAN AXI pins on the west edge from [format %.1f $axi_low] to [format %.1f $y] um"

# rst_n on the corner block's south edge near its east end, where its drop to the digit ports sets
# off along the inner strips and toward the fill ports
set reset_x [expr {[port_layer_track $pin_layer_vertical [dbu [expr {$corner_w - 2 * $inner_strip}]] south] / double($dbu)}]
pin_on_edge rst_n south $pin_layer_vertical $reset_x

# clk beside it. The clock feeds run from there to both arms, and the far end of the long arm is
# 230 um nearer than from the west edge.
set clock_x [expr {[port_layer_track $pin_layer_vertical [dbu [expr {$corner_w - 2 * $inner_strip - 4.0}]] south] / double($dbu)}]
pin_on_edge clk south $pin_layer_vertical $clock_x

# Test on the corner block's west edge
set misc_pins [concat test_mode scan_en [bits scan_in 36] [bits scan_out 36]]
set y [expr {$long_h / 2 - [llength $misc_pins] * $misc_pin_pitch / 2}]
foreach name $misc_pins {
    pin_on_edge $name west $pin_layer_horizontal [expr {[port_layer_track $pin_layer_horizontal [dbu $y] west] / double($dbu)}]
    set y [expr {$y + $misc_pin_pitch}]
}

# Digits and credit in front of the slice pin that drives or takes them
dict for {index inst} $slices {
    set long [expr {$index < 4}]
    set side [expr {$long ? "n" : "e"}]
    set ports [list "credit_return\[$index\]" credit_$side "digit_valid\[$index\]" digit_${side}_valid "digit_last\[$index\]" digit_${side}_last]
    for {set bit 0} {$bit < 4} {incr bit} { lappend ports "digit_count\[[expr {4 * $index + $bit}]\]" "digit_${side}_count\[$bit\]" }
    for {set bit 0} {$bit < 512} {incr bit} { lappend ports "digit_data\[[expr {512 * $index + $bit}]\]" "digit_${side}_data\[$bit\]" }
    set low 1e9
    set high -1e9
    foreach {port slice_pin} $ports {
        set box [[$inst findITerm $slice_pin] getBBox]
        if {$long} {
            set at [port_layer_track $pin_layer_vertical [expr {([$box xMin] + [$box xMax]) / 2}] inner_north]
            pin_on_edge $port inner_north $pin_layer_vertical [expr {$at / double($dbu)}]
        } else {
            set at [port_layer_track $pin_layer_horizontal [expr {([$box yMin] + [$box yMax]) / 2}] inner_east]
            pin_on_edge $port inner_east $pin_layer_horizontal [expr {$at / double($dbu)}]
        }
        set low [expr {min($low, $at / double($dbu))}]
        set high [expr {max($high, $at / double($dbu))}]
    }
    puts "FLOORPLAN slice $index digit pins on the inner [expr {$long ? "north" : "east"}] edge from [format %.1f $low] to [format %.1f $high] um"
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: [lrange $unplaced 0 9]" }

write_db [stage_db 2_floorplan]
