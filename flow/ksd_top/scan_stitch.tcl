# The top's own chains, stitched by location after global placement; sourced by place.tcl.
# The flops are taken in a serpentine over 10 um bands, south to north, and cut into equal parts
# in that order, so each chain covers one part of the die. All four test ports are on the corner
# block's west edge, so a chain runs out through every second flop of its part and back through
# the others: both its ends then lie at the end of the part nearer those ports.
# Synchronizer flops are plain and stay off; flops whose SI is already driven are the slices'
# pipeline stages.
set block [ord::get_db_block]
set db [ord::get_db]

set band [ord::microns_to_dbu 10]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst $x $y]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

proc distance_to_pin {member pin_name} {
    set box [[$::block findBTerm $pin_name] getBBox]
    lassign $member row key inst x y
    return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

set chain_length [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
set buffer_master [$db findMaster $buffer_cell]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set input [lindex $scan_inputs $chain]
    if {[distance_to_pin [lindex $members end] $input] < [distance_to_pin [lindex $members 0] $input]} {
        set members [lreverse $members]
    }
    set outward {}
    set inward {}
    foreach {first second} $members {
        lappend outward $first
        if {$second ne ""} { lappend inward $second }
    }
    set members [concat $outward [lreverse $inward]]

    # The loop closes on itself, so it may start anywhere: at the flop nearest the test pins, and then
    # it ends next to that flop too. A part whose ends both lie mid-die otherwise leaves its last flop
    # 490 um from scan_out (run top-route-4's first placement)
    set nearest 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[distance_to_pin [lindex $members $index] $input] < [distance_to_pin [lindex $members $nearest] $input]} {
            set nearest $index
        }
    }
    set members [concat [lrange $members $nearest end] [lrange $members 0 [expr {$nearest - 1}]]]

    set previous [[$block findBTerm $input] getNet]
    foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Port buffer from the last flop, in place of the RTL's constant
    set out_net [[$block findBTerm [lindex $scan_outputs $chain]] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_box [[lindex $members end 2] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain: [llength $members] flops"
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}
