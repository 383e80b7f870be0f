# Clock trees of clk and axi_clk, balanced against the slices' own insertion delay: 4_place.odb -> 5_cts.odb
#
# The tree builder alone spread the top's registers from 700 to 1,150 ps at SS over the L, so the trees
# are built in regions. A trunk of buffers runs from the clock pin along each arm's outer strip. Each
# region of the floorplan (the corner block and one stretch of each arm per slice) gets a feed that
# branches off the trunk and ends in a tap. Behind the tap, the region's free registers and each clock
# gate hang on short chains of their own, and the tree builder makes only the local trees below them.
# Every slice's clock pin gets a feed off the trunk too. Delay buffers
# at the heads of the feeds and chains then bring every group of registers, the slices' internal ones
# included, to within one delay buffer of the latest at SS.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 4_place]
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

source $::env(KSD_FLOW)/common/clock_gates.tcl
split_clock_gates $clock_gate_max_sinks
detailed_placement
check_supply_pins

# Slices, their clock pins held off the net, and the outline of the L
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ksd_slice"} continue
    regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slices $index $inst
}
if {[dict size $slices] != 8} { stop "expected 8 slices, found [dict size $slices]" }
set clk_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm axi_clk] getNet]
dict for {index slice} $slices {
    set iterm [$slice findITerm clk]
    if {[$iterm getNet] ne $clk_net} { stop "slice $index is not clocked by clk" }
    $iterm disconnect
}
set corner_w [expr {[[[dict get $slices 4] getBBox] xMax] + [um $inner_strip]}]
set long_h [expr {[[[dict get $slices 0] getBBox] yMax] + [um $inner_strip]}]
set strip_y [um [expr {$outer_long / 2}]]
set strip_x [um [expr {$outer_short / 2}]]

# Slice insertion delay at each corner, from the slice flow's routed figures
set latency_file $slice_views/ksd_slice_clock.txt
if {![file exists $latency_file]} { stop "no $latency_file" }
set slice_latency {}
foreach line [split [read [open $latency_file]] \n] {
    if {[regexp {^clock at (\S+): mean insertion ([-\d.]+) ps} $line -> corner time]} {
        dict set slice_latency $corner $time
    }
}
foreach corner $corners {
    if {![dict exists $slice_latency $corner]} { stop "$latency_file gives no insertion delay at $corner" }
}

# Feed and delay buffers, each with an output net of its own
set feed_master [[ord::get_db] findMaster $clock_feed_cell]
set delay_master [[ord::get_db] findMaster $clock_delay_cell]
set feed_count 0
proc clock_buffer {master net x y} {
    set name clkfeed_$::feed_count
    incr ::feed_count
    set buffer [odb::dbInst_create $::block $master $name]
    set out [odb::dbNet_create $::block ${name}_clock]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $out
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    stop "[$net getName] has no driver"
}

# No buffer lands on a slice or in the notch
proc placeable {x y} {
    if {$x > $::corner_w && $y > $::long_h} { return 0 }
    dict for {index slice} $::slices {
        set box [$slice getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 0 }
    }
    return 1
}

# A feed from net along a path of points, a buffer every clock_feed_pitch; returns its head and its last net
proc feed_path {net points} {
    set pitch [um $::clock_feed_pitch]
    lassign [lindex $points 0] x y
    set net [clock_buffer $::feed_master $net $x $y]
    set head [driver $net]
    set left 0
    foreach point [lrange $points 1 end] {
        lassign $point to_x to_y
        set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
        if {$length == 0} continue
        for {set at [expr {$pitch - $left}]} {$at < $length} {incr at $pitch} {
            set fraction [expr {double($at) / $length}]
            set at_x [expr {$x + ($to_x - $x) * $fraction}]
            set at_y [expr {$y + ($to_y - $y) * $fraction}]
            if {[placeable $at_x $at_y]} { set net [clock_buffer $::feed_master $net $at_x $at_y] }
        }
        set left [expr {($left + $length) % $pitch}]
        lassign $point x y
    }
    return [list $head $net]
}

# Trunks of clk along the outer strips of both arms, a buffer every clock_feed_pitch; returns the
# taps {x y net} of its buffers. Feeds on an arm branch off the trunk tap nearest them, so that
# neighbours share most of their clock path and the 5% OCV between them stays small.
proc trunk {net points} {
    set pitch [um $::clock_feed_pitch]
    lassign [lindex $points 0] x y
    set net [clock_buffer $::feed_master $net $x $y]
    set taps [list [list $x $y $net]]
    foreach point [lrange $points 1 end] {
        lassign $point to_x to_y
        set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
        for {set at $pitch} {$at <= $length} {incr at $pitch} {
            set fraction [expr {double($at) / $length}]
            set at_x [expr {round($x + ($to_x - $x) * $fraction)}]
            set at_y [expr {round($y + ($to_y - $y) * $fraction)}]
            set net [clock_buffer $::feed_master $net $at_x $at_y]
            lappend taps [list $at_x $at_y $net]
        }
        lassign $point x y
    }
    return $taps
}

# A feed to (to_x, to_y) from the nearest tap of the arm's trunk, or from the pin across the corner block
proc branch {to_x to_y} {
    if {$to_x > $::corner_w} {
        set taps [lsort -integer -index 0 [lmap tap $::long_trunk {list [expr {abs([lindex $tap 0] - $to_x)}] {*}$tap}]]
        lassign [lindex $taps 0] distance x y net
        return [feed_path $net [list [list $x $y] [list $to_x $y] [list $to_x $to_y]]]
    }
    if {$to_y > $::long_h} {
        set taps [lsort -integer -index 0 [lmap tap $::short_trunk {list [expr {abs([lindex $tap 1] - $to_y)}] {*}$tap}]]
        lassign [lindex $taps 0] distance x y net
        return [feed_path $net [list [list $x $y] [list $x $to_y] [list $to_x $to_y]]]
    }
    lassign [pin_center clk] root_x root_y
    return [feed_path $::clk_net [feed_points $root_x $root_y $to_x $to_y]]
}

# Along the long arm's outer strip, up the short arm's, or straight across the corner block
proc feed_points {from_x from_y to_x to_y} {
    if {$to_x > $::corner_w} {
        return [list [list $from_x $from_y] [list $from_x $::strip_y] [list $to_x $::strip_y] [list $to_x $to_y]]
    }
    if {$to_y > $::long_h} {
        return [list [list $from_x $from_y] [list $::strip_x $from_y] [list $::strip_x $to_y] [list $to_x $to_y]]
    }
    return [list [list $from_x $from_y] [list $to_x $from_y] [list $to_x $to_y]]
}

proc pin_center {bterm} {
    set box [[$::block findBTerm $bterm] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Regions of the clk registers: the corner block, and the stretch of an arm beside each slice
proc region_of {x y} {
    if {$x < $::corner_w && $y < $::long_h} { return corner }
    set best ""
    dict for {index slice} $::slices {
        if {($index < 4) != ($y < $::long_h)} continue
        set box [$slice getBBox]
        set distance [expr {$index < 4 ? abs($x - ([$box xMin] + [$box xMax]) / 2) : abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$best eq "" || $distance < $nearest} {
            set best $index
            set nearest $distance
        }
    }
    return [expr {$best < 4 ? "long$best" : "short$best"}]
}

# Groups: {chain {pins}}, where a chain is a key of chain_heads and pins are the register clock pins
# whose mean arrival the chain sets. Regions: {region {groups}}.
set chain_heads {}
set groups {}
set regions {}
set cts_nets {}
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
        if {$pin eq "" || $pin eq "NULL"} { stop "no timing pin [[$iterm getInst] getName]/CLK" }
        lappend pins $pin
    }
    return $pins
}

lassign [pin_center clk] root_x root_y
set die [$block getDieArea]
set long_trunk [trunk $clk_net [list [list $root_x $root_y] [list $root_x $strip_y] [list [expr {[$die xMax] - [um 10]}] $strip_y]]]
set short_trunk [trunk $clk_net [list [list $root_x $root_y] [list $strip_x $root_y] [list $strip_x [expr {[$die yMax] - [um 10]}]]]]

foreach {clock net} [list clk $clk_net axi_clk $axi_net] {
    lassign [pin_center $clock] root_x root_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match clkfeed_* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set region [expr {$clock eq "axi_clk" ? "axi" : [region_of $x $y]}]
        dict lappend loads $region [list $iterm $x $y]
    }
    dict for {region members} $loads {
        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set tap [lindex [lsort -integer -index 0 [lmap member $members {
            list [expr {abs([lindex $member 1] - $center_x) + abs([lindex $member 2] - $center_y)}] {*}[lrange $member 1 2]
        }]] 0]
        lassign $tap distance tap_x tap_y
        if {$clock eq "clk"} {
            lassign [branch $tap_x $tap_y] head tap_net
        } else {
            lassign [feed_path $net [feed_points $root_x $root_y $tap_x $tap_y]] head tap_net
        }
        dict set chain_heads $region $head

        # Free registers behind one delay buffer, each clock gate behind one of its own
        set free_net [clock_buffer $::delay_master $tap_net $tap_x $tap_y]
        dict set chain_heads $region/registers [driver $free_net]
        lappend cts_nets [$free_net getName]
        dict lappend regions $region $region/registers
        foreach member $members {
            set iterm [lindex $member 0]
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lassign [$inst getLocation] x y
                set gate_net [clock_buffer $::delay_master $tap_net $x $y]
                $iterm connect $gate_net
                set gated [[$inst findITerm GCLK] getNet]
                dict set chain_heads $region/[$inst getName] [driver $gate_net]
                dict set groups $region/[$inst getName] [register_pins $gated]
                dict lappend regions $region $region/[$inst getName]
                lappend cts_nets [$gated getName]
            } else {
                $iterm connect $free_net
            }
        }
        dict set groups $region/registers [register_pins $free_net]
    }
}

# Slice clock pins, each through a feed of its own
lassign [pin_center clk] root_x root_y
set slice_pins {}
dict for {index slice} $slices {
    set iterm [$slice findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [branch $pin_x $pin_y] head last
    $iterm connect $last
    dict set chain_heads slice$index $head
    dict set slice_pins $index [sta::find_pin "[$slice getName]/clk"]
}
puts "clock regions: [join [lmap {region members} $regions {format "%s (%d groups)" $region [llength $members]}] {, }]"
puts "clock feed and chain buffers: $feed_count"

clock_tree_synthesis -clk_nets $cts_nets -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets
detailed_placement

# Far sinks get a leaf buffer of their own before the balance rounds, which then count it
source $::env(KSD_FLOW)/ksd_top/clock_leaves.tcl
puts "clock leaf buffers: [buffer_far_clock_leaves leaf_clkbuf]"
detailed_placement

# Arrivals in ps at a corner, midway between the early and late arrival, as the port budgets take them
set ::clock_tree_built 1
proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock at} $times {
        if {[dict exists $at $corner]} { return [sta::time_sta_ui [dict get $at $corner]] }
    }
    stop "no clock arrival at [get_full_name $pin] at $corner"
}
proc group_mean {group corner} {
    set pins [dict get $::groups $group]
    if {![llength $pins]} { return "" }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc arrivals {corner} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found {}
    foreach group [dict keys $::groups] {
        set mean [group_mean $group $corner]
        if {$mean ne ""} { dict set found $group $mean }
    }
    dict for {index pin} $::slice_pins {
        dict set found slice$index [expr {[arrival $pin $corner] + [dict get $::slice_latency $corner]}]
    }
    return $found
}

# Delay buffers at the head of a chain, at its head's place
proc add_delays {chain shortfall} {
    set count [expr {int($shortfall / $::clock_delay_estimate)}]
    if {$count == 0} { return 0 }
    for {set i 0} {$i < $count} {incr i} {
        set head [dict get $::chain_heads $chain]
        set input [$head findITerm A]
        lassign [$head getLocation] x y
        set out [clock_buffer $::delay_master [$input getNet] $x $y]
        $input disconnect
        $input connect $out
        dict set ::chain_heads $chain [driver $out]
    }
    dict incr ::delays_added $chain $count
    if {[dict get $::delays_added $chain] > $::clock_delay_limit} { stop "$chain needs more than $::clock_delay_limit delay buffers" }
    return $count
}

# Balance at SS in rounds, on a legal placement each time. A region's feed first, by what its latest
# group lacks; the groups of a region only once no feed moves. A chain takes whole buffers of
# clock_delay_estimate, which is on the slow side, so that none overshoots the latest group.
set delays_added {}
for {set round 1} {$round <= 8} {incr round} {
    detailed_placement
    set found [arrivals SS]
    set target [tcl::mathfunc::max {*}[dict values $found]]
    set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $found]]}]
    puts [format "balance round %d: latest group %.1f ps, spread %.1f ps" $round $target $spread]
    set changed 0
    dict for {region members} $regions {
        set latest [tcl::mathfunc::max {*}[lmap member $members {expr {[dict exists $found $member] ? [dict get $found $member] : [continue]}}]]
        if {[add_delays $region [expr {$target - $latest}]]} { set changed 1 }
    }
    dict for {index pin} $slice_pins {
        if {[add_delays slice$index [expr {$target - [dict get $found slice$index]}]]} { set changed 1 }
    }
    if {$changed} continue
    dict for {region members} $regions {
        foreach member $members {
            if {![dict exists $found $member]} continue
            if {[add_delays $member [expr {$target - [dict get $found $member]}]]} { set changed 1 }
        }
    }
    if {!$changed} break
}
puts "delay buffers: [tcl::mathop::+ 0 {*}[dict values $delays_added]] on [dict size $delays_added] chains"
detailed_placement

# Port budgets move to the mean arrival of the built trees
read_constraints $sdc_file
relax_scan_enable
estimate_parasitics -placement
report_corners "clock trees built"

set balance [report_file cts_balance.txt]
set stream [open $balance w]
foreach corner $corners {
    set found [arrivals $corner]
    set values [dict values $found]
    puts $stream [format "%s: groups from %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    dict for {group mean} $found {
        puts $stream [format "%s: %s %.1f ps" $corner $group $mean]
    }
}
close $stream
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file cts_built_hold_paths.txt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file cts_built_paths.txt]
write_db $::build_dir/5_1_cts_tree.odb

# Setup, then hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $repeater_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints
check_supply_pins

estimate_parasitics -placement
report_corners "clock trees repaired"
report_clock_latency -digits 1 > [report_file cts_latency.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file cts_paths.txt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file cts_hold_paths.txt]
report_design_area
write_db [stage_db 5_cts]
