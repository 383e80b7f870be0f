# Repair on the detailed routes: 6_route_detail.odb -> 6_route.odb
# The route stage repairs on the global routes, and some nets come out far longer once routed (a
# crossbar select over the banks, the scan_en branch to the fill input registers). This stage times
# the extracted routes and repairs on them: clock pins whose slew is high, slew and capacitance, setup,
# then hold. Only new and resized cells move. Every net, clock nets too, is then routed again from new
# global routes, because the detailed router took up the kept wires of a routed database over the whole
# die (428,153 markers in its first pass in run slice-fourth-route) and did not converge.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 6_route_detail]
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
write_spef $::build_dir/6_route_detail.spef
foreach corner $corners {
    read_spef -corner $corner $::build_dir/6_route_detail.spef
}
report_corners "detailed route, extracted"
report_check_types -max_slew -max_capacitance -violators -corner SS > [report_file eco_before_slew.txt]

# Each cell's master and place before the edits
set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# Clock pins over clock_pin_slew at SS, or more than clock_leaf_reach from their driver, grouped within
# clock_group_span of the group's first pin, get a leaf buffer of their own at the group's centre.
# Sign-off holds clock pins to 60 ps at TT, and we build for it at SS. The tree builder could not place
# some leaf buffers over the banks and legalized them beside the bank row, so that in run
# slice-third-route three crossbar registers sat 54 um from theirs. The reach counts too because every
# net is routed again below: in run slice-fifth-route three registers 51 to 54 um from their leaf passed
# on the first routes and read 87 ps at TT on the second.
set clock_pin_slew 50.0
set clock_leaf_reach 25.0
set clock_group_span 20.0
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set slow {}
    set dx ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found dx dy }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isClocked] || [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max_rise]
        lassign [$iterm getAvgXY] found x y
        set far [expr {$dx ne "" && (abs($x - $dx) + abs($y - $dy)) / 1000.0 > $clock_leaf_reach}]
        if {$slew > $clock_pin_slew || $far} {
            lappend slow [list $iterm $x $y $slew]
        }
    }
    while {[llength $slow]} {
        lassign [lindex $slow 0] first fx fy
        set group {}
        set rest {}
        foreach entry $slow {
            lassign $entry iterm x y
            if {([tcl::mathfunc::abs [expr {$x - $fx}]] + [tcl::mathfunc::abs [expr {$y - $fy}]]) / 1000.0 <= $clock_group_span} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set slow $rest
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
        puts [format "clock leaf %s: %d pins up to %.1f ps get eco_clkbuf_%d at (%.1f, %.1f)" [$net getName] \
            [llength $group] [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]] $leaf_buffers $cx $cy]
    }
}
puts "clock leaf buffers: $leaf_buffers"

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
report_corners "repaired on the detailed routes"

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

# Every wire removed, the nets routed afresh
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]
        || [dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed_insts
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $changed_insts new or changed cells, $rerouted nets lose their wires"

pin_access
global_route -congestion_iterations 100 -congestion_report_file [report_file congestion_eco.rpt] -verbose
estimate_parasitics -global_routing
report_corners "repaired, global routes"

# The new global routes take other paths than the old ones for some nets (run slice-fifth-route read
# -882 ps at SS on crossbar selects routed from them unrepaired), so they are repaired as in the route stage
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_eco_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_eco_timing.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_corners "repaired again, global routes"

set detail_route_output 6_route
source $::env(KSD_FLOW)/common/detail_route.tcl
