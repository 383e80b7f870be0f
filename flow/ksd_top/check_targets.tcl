# Holds the placed top and the flow's settings to the floorplan and scan targets: KSD_CHECK_DB
source $::env(KSD_CONFIG)
read_db $::env(KSD_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
set tolerance 0.01

# Outline: the die is the L's bounding box, the notch its upper-right rectangle
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_w die_h
puts "die $die_w x $die_h um"
set notch {}
foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {abs($x1 - $die_w) < $tolerance && abs($y1 - $die_h) < $tolerance && $x0 > 0 && $y0 > 0} {
        set notch [list $x0 $y0 $x1 $y1]
    }
}
if {![llength $notch]} {
    fail "no placement blockage over the upper-right notch"
    set notch [list $die_w $die_h $die_w $die_h]
}
lassign $notch notch_x notch_y
puts "notch from ($notch_x, $notch_y)"

# Notch blocked on every routing layer
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        lassign [box_um $box] x0 y0 x1 y1
        if {$x0 <= $notch_x + $tolerance && $y0 <= $notch_y + $tolerance && $x1 >= $die_w - $tolerance && $y1 >= $die_h - $tolerance} {
            set covered 1
        }
    }
    if {!$covered} { fail "notch is open on [$layer getName]" }
}

# No cell in the notch
foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $notch_x + $tolerance && $y1 > $notch_y + $tolerance} {
        fail "[$inst getName] lies in the notch"
    }
}

# Slices: upright or mirrored about the vertical axis only, four on each arm, in order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ksd_slice"} continue
    regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slices $index $inst
    if {[$inst getOrient] ni {R0 MY}} { fail "slice $index is turned ([$inst getOrient]); only N and FN are allowed" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "slice $index is not fixed" }
}
if {[dict size $slices] != 8} { fail "[dict size $slices] slices instead of 8" }
dict for {index inst} $slices {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict set extent $index [list $x0 $y0 $x1 $y1]
    if {$index < 4 && !($x0 >= $notch_x - $tolerance && $y1 <= $notch_y + $tolerance)} { fail "slice $index is not on the long arm" }
    if {$index >= 4 && !($x1 <= $notch_x + $tolerance && $y0 >= $notch_y - $tolerance)} { fail "slice $index is not on the short arm" }
}

# Channels between neighbours on each arm at most 12 um, and the inner strips about as planned
if {[dict size $slices] == 8} {
    for {set index 0} {$index < 7} {incr index} {
        if {$index == 3} continue
        lassign [dict get $extent $index] x0 y0 x1 y1
        lassign [dict get $extent [expr {$index + 1}]] u0 v0 u1 v1
        set gap [expr {$index < 3 ? $u0 - $x1 : $v0 - $y1}]
        puts [format "channel between slices %d and %d: %.2f um" $index [expr {$index + 1}] $gap]
        if {$gap > 12.0 + $tolerance || $gap < 0} { fail [format "channel of %.2f um between slices %d and %d" $gap $index [expr {$index + 1}]] }
    }
    foreach index {0 4} {
        lassign [dict get $extent $index] x0 y0 x1 y1
        set strip [expr {$index == 0 ? $notch_y - $y1 : $notch_x - $x1}]
        set outer [expr {$index == 0 ? $y0 : $x0}]
        puts [format "%s arm: inner strip %.2f um, outer strip %.2f um" [expr {$index ? "short" : "long"}] $strip $outer]
        if {$strip < $inner_strip - 0.5 || $strip > $inner_strip + 1.0} { fail [format "inner strip of %.2f um on the %s arm" $strip [expr {$index ? "short" : "long"}]] }
        set planned [expr {$index == 0 ? $outer_long : $outer_short}]
        if {abs($outer - $planned) > 1.0} { fail [format "outer strip of %.2f um against %.1f planned" $outer $planned] }
    }
}

# Pin sides
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name"; return {} }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "$name has no pin"; return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [concat [box_um $box] [[$box getTechLayer] getName]]
}
set fill_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $name]
    if {![llength $box]} continue
    lassign $box x0 y0 x1 y1 layer
    set layer_index [[$tech findLayer $layer] getRoutingLevel]
    if {$layer_index > [[$tech findLayer M7] getRoutingLevel]} { fail "$name is on $layer, above the top's signal layers" }
    if {[string match fill_* $name]} {
        if {$y0 > $tolerance || $x0 < $notch_x} { fail "$name is not on the long arm's outer edge" }
        lappend fill_x [expr {($x0 + $x1) / 2}]
    } elseif {[string match s_axi_* $name]} {
        if {$x0 > $tolerance || $y0 < $notch_y} { fail "$name is not on the short arm's outer edge" }
    } elseif {[regexp {^(digit_valid|digit_last|credit_return)\[(\d+)\]$} $name -> kind bit]} {
        dict lappend front $bit [list $name $x0 $y0 $x1 $y1]
    } elseif {[regexp {^digit_count\[(\d+)\]$} $name -> bit]} {
        dict lappend front [expr {$bit / 4}] [list $name $x0 $y0 $x1 $y1]
    } elseif {[regexp {^digit_data\[(\d+)\]$} $name -> bit]} {
        dict lappend front [expr {$bit / 512}] [list $name $x0 $y0 $x1 $y1]
    }
}
if {[llength $fill_x]} {
    set center [expr {([tcl::mathfunc::min {*}$fill_x] + [tcl::mathfunc::max {*}$fill_x]) / 2}]
    puts [format "fill pins centred %.1f um from the west end" $center]
    if {abs($center - $fill_pin_center) > 50} { fail [format "fill pins centred at %.1f um, not about %.0f" $center $fill_pin_center] }
}
dict for {index pins} $front {
    if {![dict exists $extent $index]} continue
    lassign [dict get $extent $index] sx0 sy0 sx1 sy1
    set misplaced 0
    foreach pin $pins {
        lassign $pin name x0 y0 x1 y1
        if {$index < 4} {
            set good [expr {abs($y1 - $notch_y) < $tolerance && $x0 >= $sx0 && $x1 <= $sx1}]
        } else {
            set good [expr {abs($x1 - $notch_x) < $tolerance && $y0 >= $sy0 && $y1 <= $sy1}]
        }
        if {!$good} {
            if {$misplaced < 5} { fail "$name is not in front of slice $index on the inner edge" }
            incr misplaced
        }
    }
    if {$misplaced > 5} { fail "[expr {$misplaced - 5}] more pins of slice $index are not in front of it" }
}

# Routing layers: signals end at M7 in the settings and the sign-off limits, M8 and M9 carry only the mesh
set top_signal [lindex [split $signal_layers -] end]
set limits [read [open signoff/ksd_top.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
if {$top_signal ne "M7" || $limit_layer ne "M7"} { fail "top signal layer is $top_signal in the settings and $limit_layer in the limits, not M7" }
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] in {M8 M9} && !$supply} { fail "signal net [$net getName] has wire on M8 or M9" }
        }
    }
}
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
    foreach layer {M7 M8 M9} {
        if {![dict exists $layers $layer]} { fail "$net has no straps on $layer" }
    }
}

# Scan: every flop but the synchronizers on one of the top's chains, which run from scan_in to scan_out.
# Repair may have put buffers or inverter pairs into a chain, so the trace follows those.
proc chain_loads {net} {
    set loads {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[[$inst getMaster] isBlock]} {
                lappend loads [list block $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $loads
}
set chained {}
foreach input $scan_inputs output $scan_outputs {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set reached 0
    while {$length < 100000} {
        set next ""
        foreach load [chain_loads $net] {
            lassign $load kind what
            if {$kind eq "flop"} { set next $what }
            if {$kind eq "port" && $what eq $output} { set reached 1 }
        }
        if {$next eq ""} break
        if {[dict exists $chained [$next getName]]} { fail "[$next getName] is on two chains"; break }
        dict set chained [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    puts "scan chain $input -> $output: $length flops"
    if {!$reached} { fail "chain from $input does not reach $output" }
    if {$length == 0} { fail "chain from $input is empty" }
}
# The slices' chains: one pipeline stage between each test pin and its slice, on both sides
proc stage_after {net} {
    set stages {}
    foreach load [chain_loads $net] {
        lassign $load kind what
        if {$kind eq "flop"} { lappend stages $what }
    }
    return $stages
}
proc reaches_pin {net inst pin} {
    foreach load [chain_loads $net] {
        lassign $load kind what
        if {$kind eq "block" && [$what getInst] eq $inst && [[$what getMTerm] getName] eq $pin} { return 1 }
    }
    return 0
}
proc reaches_port {net port} {
    foreach load [chain_loads $net] {
        if {$load eq [list port $port]} { return 1 }
    }
    return 0
}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set slice [dict get $slices [expr {$chain / 4}]]
    set bit [expr {$chain % 4}]
    set stages [stage_after [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[llength $stages] != 1 || ![reaches_pin [[[lindex $stages 0] findITerm QN] getNet] $slice "scan_in\[$bit\]"]} {
        fail "scan_in\[$chain\] does not reach slice [expr {$chain / 4}] through one pipeline stage"
    } else {
        dict set chained [[lindex $stages 0] getName] 1
    }
    set stages [stage_after [[$slice findITerm "scan_out\[$bit\]"] getNet]]
    if {[llength $stages] != 1 || ![reaches_port [[[lindex $stages 0] findITerm QN] getNet] "scan_out\[$chain\]"]} {
        fail "slice [expr {$chain / 4}] does not reach scan_out\[$chain\] through one pipeline stage"
    } else {
        dict set chained [[lindex $stages 0] getName] 1
    }
}

set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {[string match SDF* $master] && !$excluded && ![dict exists $chained $name]} { incr loose }
    if {[string match DFFHQN* $master] && !$excluded} { incr loose }
    if {$excluded && [dict exists $chained $name]} { fail "synchronizer flop $name is on a chain" }
}
if {$loose} { fail "$loose flops are on no chain" }

if {$failures} {
    puts "check_targets: $failures failures"
    exit 1
}
puts "check_targets: all targets held"
