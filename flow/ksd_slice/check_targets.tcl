# Holds a placed ksd_slice (KSD_CHECK_DB) and the flow's settings to the floorplan and scan targets.
# Prints one line per target and exits 1 if any is missed.
source $::env(KSD_CONFIG)
read_db $::env(KSD_CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Boxes as {xmin ymin xmax ymax} in database units
proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Utilization: cells, taps and macros over the core (row fill aside), at or below the routed target of 53%
set utilization_limit 53.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization: %.1f%% of a %.0f um2 core (%.0f x %.0f um die)" $utilization $core_area $die_width $die_height]
if {$utilization > $utilization_limit} {
    fail [format "utilization %.1f%% is over %.0f%%" $utilization $utilization_limit]
}

# Macros: inside the core, upright or flipped (N, FN), in mirrored pairs whose pin edges face
# one channel of at least 14 um of rows, and no row or cell inside a macro or its 1 um keep-out
set halo [ord::microns_to_dbu 1.0]
set minimum_channel 14.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts "macros: [llength $macros]"
if {[llength $macros] != 16} { fail "expected 16 macros, found [llength $macros]" }
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} { fail "[$macro getName] is turned ([$macro getOrient]), only N and FN are allowed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$macro getName] lies outside the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { fail "[$macro getName] is not fixed" }
}
foreach master {fakeram_256x64 fakeregfile_64x64} {
    set row {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq $master} { lappend row [list [[$macro getBBox] xMin] $macro] }
    }
    set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
    foreach {west east} $row {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || [$west_box yMin] != [$east_box yMin]} {
            fail "[$west getName] and [$east getName] are not a mirrored pair facing each other"
            continue
        }
        set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$channel - 2 * [um $halo] < $minimum_channel} {
            fail "pin channel between [$west getName] and [$east getName] is $channel um"
        }
        puts [format "pair %s %s: channel %.2f um" [$west getName] [$east getName] $channel]
    }
}
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set crossing_rows 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [box_of [$row getBBox]] $keepout]} { incr crossing_rows }
    }
}
if {$crossing_rows} { fail "$crossing_rows rows enter macro keep-outs" }
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach keepout $keepouts {
        if {[overlaps [box_of [$inst getBBox]] $keepout]} { incr intruders }
    }
}
if {$intruders} { fail "$intruders cells lie in macro keep-outs" }

# No cell turned by 90 degrees
set turned 0
foreach inst [$block getInsts] {
    if {[$inst getOrient] ni {R0 MX MY R180}} { incr turned }
}
if {$turned} { fail "$turned instances are turned by 90 degrees" }

# Pin sides
set sides {north 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne $power_pin_layer} { fail "supply pin $name on [[$shape getTechLayer] getName]" }
            }
        }
        continue
    }
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin] && [um [$box xMax]] <= $die_width / 2} {
        set side south
    } else {
        set side elsewhere
    }
    if {[string match digit_n_* $name] || $name eq "credit_n"} {
        set wanted north
    } elseif {[string match digit_e_* $name] || $name eq "credit_e"} {
        set wanted east
    } else {
        set wanted south
    }
    if {$side ne $wanted} {
        fail "pin $name is $side, wanted on the $wanted edge"
    } else {
        dict incr sides $side
    }
}
puts "pins: $sides"

# Routing layers M1 to M6: the flow's settings, the pins and every wire in the database
set top_layer M6
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    set highest [lindex [split $range -] end]
    if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} { fail "flow routes up to $highest" }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { fail "pin [$bterm getName] on [[$shape getTechLayer] getName]" }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
        }
    }
}
if {$high_wires} { fail "$high_wires supply shapes above $top_layer" }

# Scan: every flop a scan flop; once stitched, exactly the planned chains, each from its
# scan_in to its scan_out through scan flops (and repair buffers), none ending on a synchronizer
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $name]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} { incr plain_flops }
    }
}
if {$plain_flops} { fail "$plain_flops flops without scan" }
if {$scan_chains != 4} { fail "the flow builds $scan_chains chains, planned 4" }

# Loads of a net reached through buffers and inverters: scan inputs and output ports
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
    return $found
}

set stitched 0
foreach flop $scan_flops {
    if {[[$flop findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    puts "scan: [llength $scan_flops] scan flops, chains not stitched yet"
} else {
    set on_chain [dict create]
    foreach input $scan_inputs output $scan_outputs {
        set net [[$block findBTerm $input] getNet]
        set length 0
        set last ""
        while 1 {
            set loads [lsearch -all -inline -index 0 [scan_loads $net] flop]
            set ports [lsearch -all -inline -index 0 [scan_loads $net] port]
            if {[llength $loads] == 1} {
                set flop [lindex $loads 0 1]
                if {[dict exists $on_chain [$flop getName]]} { fail "[$flop getName] is on two chains"; break }
                dict set on_chain [$flop getName] $input
                incr length
                set last $flop
                set net [[$flop findITerm QN] getNet]
            } elseif {[llength $loads] == 0 && [llength $ports] >= 1} {
                set port [[lindex $ports 0 1] getName]
                if {$port ne $output} { fail "chain from $input ends on $port" }
                break
            } else {
                fail "chain from $input forks or stops after $length flops"
                break
            }
        }
        foreach pattern [concat $scan_exclude {*sync*}] {
            if {$last ne "" && [string match $pattern [$last getName]]} { fail "chain from $input ends on synchronizer [$last getName]" }
        }
        puts "scan chain $input -> $output: $length flops"
    }
    set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$missing} { fail "$missing scan flops on no chain" }
}

if {$failures} {
    puts "check_targets: $failures targets missed"
    exit 1
}
puts "check_targets: all targets met"
