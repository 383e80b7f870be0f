# Revision B of ksd_top on a copy of the routed revision A database, up to the global routes of the
# changed nets: 0_start.odb -> 6_1_eco.odb (the guide and detail steps of flow/ksd_top/eco.tcl then route
# the top). The fill pins move toward the corner, the fill inputs and digit outputs get the revision B
# budgets, and data cells are added, resized or moved to meet them.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
source eco/changes.tcl
read_db $::build_dir/0_start.odb
set ::clock_tree_built 1
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set fill_inputs [get_ports {fill_valid fill_last fill_data[*]}]
set digit_outputs [get_ports {digit_valid[*] digit_last[*] digit_count[*] digit_data[*]}]
set period [get_property [get_clocks clk] period]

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
set fill_ends [port_endpoints $fill_inputs]
puts "ECO: the fill inputs reach [llength $fill_ends] register pins"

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

# Global routes of every net, which the timing reports below read. Revision A's extracted routes are
# timed by the flat check (checks/flat_timing), so this session leaves out the extraction and its memory.
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file [report_file eco_congestion_start.rpt]
estimate_parasitics -global_routing
report_corners "revision A, global routes"
report_ports "revision A, global routes"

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
set x [expr {$fill_pin_center + $fill_pin_shift - [llength $fill_names] * $fill_pin_pitch / 2}]
set last -1
set depth 0.4
set width [expr {[$layer getWidth] / double($dbu)}]
foreach name $fill_names {
    set target [expr {round($x * $dbu)}]
    set best ""
    foreach track $tracks {
        if {$track <= $last || [dict exists $used $track] || ![clear_of_straps $track]} continue
        if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
        if {$track > $target} break
    }
    if {$best eq ""} { stop "no free M5 track for $name near $x um" }
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$best / double($dbu)}] [expr {$depth / 2}]] \
        -pin_size [list $width $depth] -placed_status
    set last $best
    set x [expr {$x + $fill_pin_pitch}]
}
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

# The moved pins' nets first, so that the repairs time their new routes. Every net gets a new global
# route, as in the first one: the incremental global route of the pins' nets alone (-start_incremental,
# -end_incremental) was still in FastRoute's maze routing after 25 minutes, where the whole route takes
# well under a minute (runs/revb_top.rst).
set released [eco_release_nets $before $moved_ports]
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file [report_file eco_congestion_pins.rpt]
estimate_parasitics -global_routing
report_corners "fill pins moved, global routes"
report_ports "fill pins moved, global routes"
report_checks -path_delay max -to $fill_ends -group_path_count 5 -endpoint_path_count 1 -corner SS \
    -fields {slew cap fanout} -digits 1 > [report_file eco_fill_paths_moved.txt]
report_checks -path_delay min -group_path_count 10 -format end -corner SS > [report_file eco_hold_ends_moved.txt]

# Repairs on placement estimates. On the global routes of this database repair_design stops at once
# with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# Buffer removal is left out: in run revb-top-6 it took out 1,167 of revision A's hold buffers
repair_timing -setup -setup_margin 0 -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin 0
set_dont_use $dont_use
set restored 0
dict for {name master} $frozen {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
}
puts "ECO: $restored registers or clock cells given their masters back"

# Only new and resized cells are placed, and only their nets and the pins' are routed again
eco_legalize $before
eco_report_changes $before [report_file eco_changes.txt]
set released [eco_release_nets $before $moved_ports]
set stream [open [report_file eco_rerouted_nets.txt] w]
puts $stream [join $released \n]
close $stream
puts "ECO: [llength $released] nets to route again"
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file [report_file eco_congestion.rpt]
estimate_parasitics -global_routing
report_corners "ECO, global routes"
report_ports "ECO, global routes"
report_checks -path_delay max -to $fill_ends -group_path_count 5 -endpoint_path_count 1 -corner SS \
    -fields {slew cap fanout} -digits 1 > [report_file eco_fill_paths.txt]
report_checks -path_delay max -to $digit_outputs -group_path_count 5 -endpoint_path_count 1 -corner SS \
    -fields {slew cap fanout} -digits 1 > [report_file eco_digit_paths.txt]
report_checks -path_delay min -group_path_count 10 -format end -corner FF > [report_file eco_hold_ends.txt]

write_db $::build_dir/6_1_eco.odb
