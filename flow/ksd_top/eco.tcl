# Timing ECO on the routed top: 6_2_route_detail.odb -> 6_route.odb.
# The route stage repairs on FastRoute's routes, but the detailed router takes some nets far longer ways
# (in run top-route-4, three BUFx3 on 58 to 84 fF between slice 7's fill stages, 330 to 450 ps of slew).
# This stage times the detailed routes as extracted and repairs on them: the clock leaves whose sinks
# lie far from their buffer, one tie cell for each load, slew and capacitance, setup, then hold. Cells
# that were there stay in place; only new and resized cells are legalized, and only the nets whose
# pins changed lose their wires and are routed again.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 6_2_route_detail]
set ::clock_tree_built 1
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Parasitics of the detailed routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::build_dir/6_2_route_detail.spef
foreach corner $corners {
    read_spef -corner $corner $::build_dir/6_2_route_detail.spef
}
report_corners "detailed route, extracted"
report_check_types -max_slew -max_capacitance -violators -corner SS > [report_file eco_before_slew.txt]
report_check_types -min_pulse_width -violators -corner SS > [report_file eco_before_pulse.txt]

# Each net's pins, and each cell's master and place, before the edits
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}
set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Clock leaves: sinks more than clock_leaf_reach from their buffer, and 3 or more of them close together,
# get a buffer of their own at their centre. The tree builder's clusters leave a few such groups (in
# run top-route-4 six control registers of slice 5 sat 107 um from their leaf buffer, 562 ps of slew).
set clock_leaf_reach 40.0
set clock_group_span 30.0
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "NULL" || [llength $sinks] < 3} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set distance [expr {([tcl::mathfunc::abs [expr {$x - $dx}]] + [tcl::mathfunc::abs [expr {$y - $dy}]]) / 1000.0}]
        if {$distance > $clock_leaf_reach} { lappend far [list $sink $x $y] }
    }
    # Groups of far sinks, each within clock_group_span of its first member
    while {[llength $far] >= 3} {
        lassign [lindex $far 0] first fx fy
        set group {}
        set rest {}
        foreach entry $far {
            lassign $entry sink x y
            if {([tcl::mathfunc::abs [expr {$x - $fx}]] + [tcl::mathfunc::abs [expr {$y - $fy}]]) / 1000.0 <= $clock_group_span} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        if {[llength $group] < 3} continue
        set sx 0
        set sy 0
        foreach entry $group {
            set sx [expr {$sx + [lindex $entry 1]}]
            set sy [expr {$sy + [lindex $entry 2]}]
        }
        set cx [ord::dbu_to_microns [expr {$sx / [llength $group]}]]
        set cy [ord::dbu_to_microns [expr {$sy / [llength $group]}]]
        set pins [lmap entry $group {sta::find_pin [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]}]
        incr leaf_buffers
        insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location [list $cx $cy] \
            -buffer_name eco_clkbuf_$leaf_buffers -net_name eco_clknet_$leaf_buffers
        # insert_buffer appends a number to the names that it is given: take the new net from a sink
        set leaf [[lindex $group 0 0] getNet]
        if {$leaf eq "NULL" || $leaf eq $net} { stop "insert_buffer did not take the sinks of [$net getName]" }
        $leaf setSigType CLOCK
        puts [format "clock leaf %s: %d sinks %.1f um away get eco_clkbuf_%d at (%.1f, %.1f)" [$net getName] \
            [llength $group] [expr {([tcl::mathfunc::abs [expr {$sx / [llength $group] - $dx}]] \
            + [tcl::mathfunc::abs [expr {$sy / [llength $group] - $dy}]]) / 1000.0}] $leaf_buffers $cx $cy]
    }
}
puts "clock leaf buffers: $leaf_buffers"

# One tie cell for each load: synthesis shares one tie cell among loads across the die
repair_tie_fanout -separation 1 [join [list [lindex $tie_low 0] [lindex $tie_low 1]] /]
repair_tie_fanout -separation 1 [join [list [lindex $tie_high 0] [lindex $tie_high 1]] /]

# Repeaters on nets over eco_wire_length as well: a buffer cannot be sized out of a wire that long
# (in run top-route-4 a BUFx24 drove 92 fF toward a far clock gate's enable)
set eco_wire_length 200
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $eco_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
report_corners "ECO, repaired"
report_checks -path_delay max -group_path_count 10 -format end -corner SS > [report_file eco_setup_ends.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [report_file eco_setup_path.txt]
report_checks -path_delay min -group_path_count 10 -format end -corner FF > [report_file eco_hold_ends.txt]

# Legalize the new and resized cells around the others, held in place
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name]
        && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed, or whose cells changed or moved, are routed again
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]
        || [dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed_insts $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        incr rerouted
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "ECO: [dict size $changed_insts] new or changed cells, $rerouted nets to route again"
global_route -end_incremental -allow_congestion
report_corners "ECO, changed nets on global routes"

# The router works on the changed nets and on the markers that the route stage left
set detail_route_passes 9
set detail_route_output 6_route
source $::env(KSD_FLOW)/common/detail_route.tcl
