# Floorplan of ksd_slice: 1_synth.odb -> 2_floorplan.odb
#
# Outline. The routed slice must sit at 53% (cells, taps and macros over the core). The eight
# banks take 8 x 16.72 x 42 = 5,618 um2 and the eight buffers 8 x 8.36 x 28 = 1,873 um2, so
# 7,491 um2 of macros. Synthesis with scan flops gives about 2,370 um2 of cells, and placement with
# port buffers and repair 2,620 um2, plus 120 um2 of taps. Routing adds hold buffers on about 1,200
# macro inputs (up to five BUFx2 of 0.073 um2 each, 440 um2), the clock tree (about 100 um2) and
# 8% of repair growth (210 um2): about 3,490 um2 of cells and taps when routed.
# (7,491 + 3,490) / 0.53 = 20,700 um2 of core, which a 210 x 102 um die with a 1.08 um margin
# gives (207.8 x 99.8 um). The width also follows from the bank row: four mirrored pairs of
# 2 x 16.72 um with a 17 um pin channel each are 202 um, plus the edge margins.

source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 1_synth]

set die_width 210
set die_height 102
set margin 1.08
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Macros by query, in index order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend found [list $index [$inst getName]]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set banks [macros_of fakeram_256x64]
set buffers [macros_of fakeregfile_64x64]
if {[llength $banks] != 8 || [llength $buffers] != 8} {
    stop "expected 8 banks and 8 buffers, found [llength $banks] and [llength $buffers]"
}

# Banks in a row along the south edge, in mirrored pairs facing one pin channel: the even bank
# flipped (FN) with its pins on its east edge, the odd bank upright (N) with its pins on its west
# edge. Bank 2k and 2k+1 take the same fill pair, so their write data share the channel.
set bank_width 16.72
set bank_channel 17.0
set bank_x 3.0
set bank_y 5.0
foreach {even odd} $banks {
    place_macro -macro_name $even -location [list $bank_x $bank_y] -orientation MY
    place_macro -macro_name $odd -location [list [expr {$bank_x + $bank_width + $bank_channel}] $bank_y] -orientation R0
    set bank_x [expr {$bank_x + 2 * $bank_width + $bank_channel}]
}

# Digit buffers in the north-east, in mirrored pairs the same way, lane 0 furthest west.
# Output registers fill the strip between them and the north edge and the east margin.
set buffer_width 8.36
set buffer_height 28.0
set buffer_channel 16.0
set buffer_x [expr {$die_width - 4.0 - 4 * (2 * $buffer_width + $buffer_channel)}]
set buffer_y [expr {$die_height - 10.0 - $buffer_height}]
foreach {even odd} $buffers {
    place_macro -macro_name $even -location [list $buffer_x $buffer_y] -orientation MY
    place_macro -macro_name $odd -location [list [expr {$buffer_x + $buffer_width + $buffer_channel}] $buffer_y] -orientation R0
    set buffer_x [expr {$buffer_x + 2 * $buffer_width + $buffer_channel}]
}

# Macro placement must be legal before anything else is built on it
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed {}
foreach inst [concat $banks $buffers] {
    set macro [$block findInst $inst]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} { stop "$inst is turned ([$macro getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop "$inst lies outside the core"
    }
    foreach other $placed {
        set other_box [[$block findInst $other] getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            stop "$inst overlaps $other"
        }
    }
    lappend placed $inst
    $macro setPlacementStatus FIRM
}

# Taps along every row, with end caps beside the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1 -halo_width_y 1

# Global placement keeps out of the rows under the banks. It filled them with crossbar logic
# that drew the bank read data down into the strip, whose horizontal tracks the south pins need
# to reach the pin channels. The blockage is soft, so the taps stay and legalization may use it.
foreach bank $banks {
    set box [[$block findInst $bank] getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
    $blockage setSoft
}

# Pins by edge
source $::env(KSD_FLOW)/ksd_slice/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db [stage_db 2_floorplan]
