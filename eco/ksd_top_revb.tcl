# Revision B of ksd_top on a copy of the routed revision A database and its extraction, up to the
# global routes of the changed nets: 0_start.odb and 0_start.spef -> 6_1_eco.odb (the guide and detail
# steps of flow/ksd_top/eco.tcl then route the top). The fill pins move toward the corner, the fill
# inputs and digit outputs get the revision B budgets, and data cells are added, resized or moved to
# meet them.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
source eco/changes.tcl
# The ECO stage's procedures (wire_shapes for the pins below)
source $::env(KSD_FLOW)/ksd_top/eco.tcl
read_db $::build_dir/0_start.odb
set ::clock_tree_built 1
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set fill_inputs [get_ports {fill_valid fill_last fill_data[*]}]
set digit_outputs [get_ports {digit_valid[*] digit_last[*] digit_count[*] digit_data[*]}]

# Worst setup slack at the fill inputs and digit outputs under both revisions' budgets at each corner.
# Revision A's port delays are 10% (fill) and 15% (digits) of the period shorter, which adds exactly
# that to a port's slack. A search from the 1,027 fill ports runs for many minutes at the top, so the
# fill paths are found at their ends: the register pins that the ports reach through logic alone.
proc port_endpoints {ports} {
    set found {}
    set visited {}
    set queue [lmap port $ports {[[ord::get_db_block] findBTerm [get_full_name $port]] getNet}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
                dict set found [$inst getName]/[[$iterm getMTerm] getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
            }
        }
    }
    return [lmap name [dict keys $found] {sta::find_pin $name}]
}
proc report_ports {tag} {
    foreach corner [sta::scenes] {
        set lines {}
        foreach {name ends share} [list fill $::fill_ends 0.10 digit $::digit_outputs 0.15] {
            # One path for each path group: the worst of them
            set path ""
            foreach candidate [find_timing_paths -to $ends -corner $corner -path_delay max] {
                if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
            }
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            lappend lines [format "%s %.1f ps under B, %.1f ps under A (%s to %s)" $name $slack \
                [expr {$slack + $share * $::period}] $start $end]
        }
        puts "$tag at $corner: [join $lines {; }]"
    }
}

# Registers, macros and clock cells keep their masters (see eco/ksd_slice_revb.tcl)
set frozen {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set frozen [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set frozen [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }
    }
}
puts "ECO: [dict size $frozen] registers, slices and clock cells held"

set before [eco_snapshot]
remove_fillers

# Fill pins. They keep revision A's order and pitch on the south edge, around a centre fill_pin_shift
# away, each on the nearest free M5 track clear of the grid's straps (as in flow/ksd_top/floorplan.tcl).
set layer [$tech findLayer $pin_layer_vertical]
set tracks [[$block findTrackGrid $layer] getGridX]
set step [expr {$grid_m5_pitch / 2}]
proc clear_of_straps {track} {
    set phase [expr {fmod($track / double($::dbu) - $::grid_m5_offset, $::step)}]
    if {$phase < 0} { set phase [expr {$phase + $::step}] }
    return [expr {min($phase, $::step - $phase) >= $::pin_strap_clearance - 1e-6}]
}
set fill_names {}
set used {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[regexp {^fill_(valid|ready|last|data\[\d+\])$} [$bterm getName]]} {
        lappend fill_names [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
    } elseif {[$box yMin] == 0} {
        dict set used [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set fill_names [lmap entry [lsort -integer -index 0 $fill_names] {lindex $entry 1}]

# Tracks beside another net's wire on the pin layer by the edge are taken too: on run revb-top-12 the
# pin of fill_data[4] landed on the M5 wire of the clock feed clkfeed_0_clock (x = 300.348 um), and lvs
# found the two shorted. A pin keeps the layer's spacing from such a wire, plus the keep-out that the
# route of the changed nets keeps beside the held clock wires (clock_keep_out_tracks).
set depth 0.4
set pitch [$layer getPitch]
set reach [expr {round($depth * $dbu) + 2 * $pitch}]
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing] + $clock_keep_out_tracks * $pitch}]
set moved_net_names {}
foreach name $fill_names { dict set moved_net_names [[[$block findBTerm $name] getNet] getName] 1 }
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $moved_net_names [$net getName]]} continue
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] ne "segment" || [lindex $shape 1] ne $layer || [lindex $shape 3] > $reach} continue
        lappend blocked [list [expr {[lindex $shape 2] - $clearance}] [expr {[lindex $shape 4] + $clearance}] [$net getName]]
    }
}
set taken 0
foreach track $tracks {
    foreach interval $blocked {
        lassign $interval low high
        if {$track > $low && $track < $high} {
            dict set used $track 1
            incr taken
            break
        }
    }
}
puts "ECO: $taken M5 tracks by the south edge taken by [llength $blocked] wires of other nets ([lsort -unique [lmap interval $blocked {lindex $interval 2}]])"

# Tracks over a clock wire by the edge are taken as well. On run revb-top-13 the moved pins of 518 fill
# inputs lay over the M4 wire of the clock feed clkfeed_0_clock, which runs along the south edge
# (y = 0.348 um) from x = 221.2 to 300.3 um; each pin and its route north crossed it, the feed's load
# grew from 7.5 to 12.6 fF, and the 2,897 registers behind it were clocked up to 12.1 ps later at SS
# than in revision A. A track is taken where a clock net's wire on the layer below or above the pin
# layer crosses it within reach of the edge, with the same clearance.
set clock_crossings {}
set adjacent {}
foreach level [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
    lappend adjacent [$tech findRoutingLayer $level]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind shape_layer x0 y0 x1 y1
        if {$kind ne "segment" || $shape_layer ni $adjacent || min($y0, $y1) > $reach} continue
        lappend clock_crossings [list [expr {min($x0, $x1) - $clearance}] [expr {max($x0, $x1) + $clearance}] [$net getName]]
    }
}
set crossed 0
foreach track $tracks {
    if {[dict exists $used $track]} continue
    foreach interval $clock_crossings {
        lassign $interval low high
        if {$track > $low && $track < $high} {
            dict set used $track 1
            incr crossed
            break
        }
    }
}
puts "ECO: $crossed M5 tracks by the south edge taken over [llength $clock_crossings] clock wires on the layers beside it ([lsort -unique [lmap interval $clock_crossings {lindex $interval 2}]])"

# Tracks of the pins in their order from a first target x (um): each pin takes the free track nearest
# its target at least a pitch beyond the last pin's, the targets a pitch apart
set free_tracks {}
foreach track $tracks {
    if {![dict exists $used $track] && [clear_of_straps $track]} { lappend free_tracks $track }
}
proc fill_pin_tracks {x} {
    set result {}
    set count [llength $::free_tracks]
    set next 0
    foreach name $::fill_names {
        set target [expr {round($x * $::dbu)}]
        if {$next >= $count} { stop "no free M5 track for $name near $x um" }
        set index $next
        while {$index + 1 < $count && [lindex $::free_tracks [expr {$index + 1}]] <= $target} { incr index }
        set best [lindex $::free_tracks $index]
        if {$best < $target && $index + 1 < $count} {
            set after [lindex $::free_tracks [expr {$index + 1}]]
            if {$after - $target < $target - $best} { set best $after; incr index }
        }
        lappend result $best
        set next [expr {$index + 1}]
        set least [expr {$best + round($::fill_pin_pitch * $::dbu)}]
        while {$next < $count && [lindex $::free_tracks $next] < $least} { incr next }
        set x [expr {$x + $::fill_pin_pitch}]
    }
    return $result
}
proc mean_um {tracks} {
    return [expr {[tcl::mathop::+ {*}$tracks] / double([llength $tracks]) / $::dbu}]
}
# The pins' mean lies fill_pin_shift from revision A's centre: where taken tracks split the row, the
# first target moves until the mean is back on the plan (bisection to 0.001 um)
set goal [expr {$fill_pin_center + $fill_pin_shift}]
set low [expr {$goal - [llength $fill_names] * $fill_pin_pitch * 2}]
set high [expr {$goal}]
for {set round 0} {$round < 40 && $high - $low > 0.001} {incr round} {
    set middle [expr {($low + $high) / 2}]
    if {[mean_um [fill_pin_tracks $middle]] < $goal} { set low $middle } else { set high $middle }
}
set pin_tracks [fill_pin_tracks $high]
puts [format "ECO: fill pins' first target %.3f um, mean %.3f um against %.3f um" $high [mean_um $pin_tracks] $goal]
set width [expr {[$layer getWidth] / double($dbu)}]
foreach name $fill_names track $pin_tracks {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$track / double($dbu)}] [expr {$depth / 2}]] \
        -pin_size [list $width $depth] -placed_status
}
set gaps {}
foreach a [lrange $pin_tracks 0 end-1] b [lrange $pin_tracks 1 end] {
    if {$b - $a > 4 * round($fill_pin_pitch * $dbu)} { lappend gaps [format "%.3f to %.3f um" [expr {$a / double($dbu)}] [expr {$b / double($dbu)}]] }
}
puts "ECO: gaps in the fill pin row: [expr {[llength $gaps] ? [join $gaps {, }] : {none}}]"
set spacing [tcl::mathfunc::min {*}[lmap a [lrange $pin_tracks 0 end-1] b [lrange $pin_tracks 1 end] {expr {$b - $a}}]]
if {$spacing < round($fill_pin_pitch * $dbu)} { stop "fill pins [expr {$spacing / double($dbu)}] um apart, under the pitch" }
set first_box [[$block findBTerm [lindex $fill_names 0]] getBBox]
set last_box [[$block findBTerm [lindex $fill_names end]] getBBox]
puts [format "ECO: %d fill pins on the south edge from %.3f to %.3f um" [llength $fill_names] \
    [expr {[$first_box xMin] / double($dbu)}] [expr {[$last_box xMax] / double($dbu)}]]
set moved_ports $fill_names

# The global router marks a net for routing again when its pins connect, not when a pin moves
foreach name $fill_names {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
}

# Parasitics. Every net gets an estimate from placement, and then revision A's extraction replaces it
# on all nets but those of the moved pins. The repairs below estimate the nets that they make in the
# same way: the SPEF alone leaves new nets without wires, an estimate made after reading it stops the
# resizer (EST-0104), and one from global routes stops it where a route misses a slice pin
# (RSZ-0074). Timing on global routes alone is no guide here: on the database of run top-eco-8b it
# read hold at -148.5 ps at SS, which passes routed (run revb-top-8).
estimate_parasitics -placement
set moved_nets [lsort -unique [lmap name $fill_names {[[$block findBTerm $name] getNet] getName}]]
set stream [open $::build_dir/eco_moved_nets.txt w]
puts $stream [join $moved_nets \n]
close $stream
exec python3 eco/spef_drop_nets.py $::build_dir/0_start.spef $::build_dir/eco_moved_nets.txt $::build_dir/0_kept.spef
foreach corner $corners {
    read_spef -corner $corner $::build_dir/0_kept.spef
}

# Constraints after the parasitics, as sign-off reads them (see flow/ksd_top/eco.tcl)
read_constraints $sdc_file
relax_scan_enable
set period [get_property [get_clocks clk] period]
set fill_ends [port_endpoints $fill_inputs]
puts "ECO: the fill inputs reach [llength $fill_ends] register pins"

# Buffers that revision A strung from a fill pin toward its loads and that now lie off the way from
# the moved pin: on run revb-top-9 fill_valid ran east from its new pin to its old port buffer and
# three feed buffers, then back west to the sequencer, 196 um out of the way (-124.0 ps at SS). A
# chain is followed from the port through single-load buffers and hold cells, and each of its cells
# that stands more than revb_detour um outside the box around the pin and the chain's last loads goes.
# In revision A 868 of the 1,026 fill inputs drive a hold cell first, beside the old pin; taking buffers
# alone, the chain stopped there, and on run revb-top-11 fill_data[55] ran east from its new pin at
# x = 307 um to that cell and two buffers at 467 to 506 um, then back west to its register at 367 um
# (-85.3 ps at SS). The hold repair below puts back the hold delay that the paths need.
proc single_load_buffer {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match HB* $master]) || [dict exists $::frozen [$inst getName]]} { return "" }
    return $inst
}
set detours {}
foreach name $fill_names {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set chain {}
    while {[set inst [single_load_buffer $net]] ne ""} {
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    set box [$bterm getBBox]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set margin [expr {round($revb_detour * $dbu)}]
    foreach inst $chain {
        lassign [$inst getLocation] x y
        if {$x < [tcl::mathfunc::min {*}$xs] - $margin || $x > [tcl::mathfunc::max {*}$xs] + $margin
            || $y < [tcl::mathfunc::min {*}$ys] - $margin || $y > [tcl::mathfunc::max {*}$ys] + $margin} {
            lappend detours [$inst getName]
        }
    }
}
puts "ECO: [llength $detours] buffers off the way from the moved pins: [join $detours { }]"
# remove_buffers strips every buffer of the design when its list matches nothing
if {[llength $detours]} {
    if {[llength [get_cells $detours]] != [llength $detours]} { stop "not every buffer off the way was found" }
    remove_buffers {*}$detours
}

# A buffer at each moved pin. read_spef removes the placement estimate of every net that it does not
# hold, so the moved pins' nets would be timed without wires; the resizer estimates the nets that an
# edit makes, and the buffer's net to the old loads is the one with length.
set pin_buffers 0
foreach name $fill_names {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction==input"]
    } else {
        set loads [get_ports $name]
    }
    insert_buffer -buffer_cell $revb_pin_buffer -load_pins $loads -location [list $x $revb_pin_buffer_depth] \
        -buffer_name revb_pin
    incr pin_buffers
}
puts "ECO: $pin_buffers buffers at the moved pins"
report_corners "fill pins moved"
report_ports "fill pins moved"
report_checks -path_delay max -to $fill_ends -group_path_count 5 -endpoint_path_count 1 -corner SS \
    -fields {slew cap fanout} -digits 1 > [report_file eco_fill_paths_moved.txt]
report_checks -path_delay min -group_path_count 10 -format end -corner FF > [report_file eco_hold_ends_moved.txt]

# Buffer removal is left out: in run revb-top-6 it took out 1,167 of revision A's hold buffers
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $repeater_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $dont_use
set restored 0
dict for {name master} $frozen {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
}
puts "ECO: $restored registers or clock cells given their masters back"
report_corners "ECO, repaired"
report_ports "ECO, repaired"
report_checks -path_delay max -to $fill_ends -group_path_count 5 -endpoint_path_count 1 -corner SS \
    -fields {slew cap fanout} -digits 1 > [report_file eco_fill_paths.txt]
report_checks -path_delay max -to $digit_outputs -group_path_count 5 -endpoint_path_count 1 -corner SS \
    -fields {slew cap fanout} -digits 1 > [report_file eco_digit_paths.txt]
report_checks -path_delay min -group_path_count 10 -format end -corner FF > [report_file eco_hold_ends.txt]

# Only new and resized cells are placed, and only their nets and the pins' are routed again
eco_legalize $before
eco_report_changes $before [report_file eco_changes.txt]
set released [eco_release_nets $before $moved_ports]
set stream [open [report_file eco_rerouted_nets.txt] w]
puts $stream [join $released \n]
close $stream
puts "ECO: [llength $released] nets to route again"
write_db $::build_dir/6_1_eco.odb
