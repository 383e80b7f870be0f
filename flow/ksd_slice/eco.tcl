# Repair on the detailed routes: 6_route_detail.odb -> 6_route.odb, in four sessions (KSD_ECO_STEP).
# The route stage repairs on the global routes, and some nets come out far longer once routed (a
# crossbar select over the banks, clock leaves whose sinks sit in another bank channel). The repair
# step times the extracted routes at every sign-off corner and repairs on them: clock pins whose slew
# is high, slew and capacitance, setup, then hold. Cells that were there stay in place and only new
# and resized cells are legalized. The guides step routes the changed nets globally and keeps the
# route stage's guides for every other net, and the detail step routes the whole slice again on them,
# so the unchanged nets come back close to the routes that the repair timed.
#
# Extraction runs in a session of its own, which writes only the SPEF: extract_parasitics rewrites
# every wire of the database and drops the router's patches (38,771 patch rectangles in the DEF of this
# route, 1,281 after). The detailed router does not take up kept wires cheaply: with them in place it
# still routed every net that it was given (12 minutes and 11.6 GB for the first pass with 227 nets),
# and with the unchanged nets held as special nets it stalled at 17 markers (run slice-seventh-route).
# New global routes for every net converge, but their routes differ from those that the repair timed.
set step $::env(KSD_ECO_STEP)
set corners {}
if {$step eq "repair"} { set corners {SS TT FF} }
source $::env(KSD_FLOW)/common/setup.tcl
set changed_list $::build_dir/eco_changed_nets.txt

if {$step eq "extract"} {
    read_db [stage_db 6_route_detail]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::build_dir/6_route_detail.spef
    exit
}

# The database holds the guides of its detailed route, which the route stage's route.guide need not
# match: in this build folder it came from another route, and 13,153 of 23,704 nets had the same guides
if {$step eq "guides"} {
    read_db [stage_db 6_route_eco]
    write_guides $::build_dir/eco_routed.guide

    # The constraints mark the clock nets for the global router, which otherwise takes them as signal
    # nets (GRT-0019 found 0 clock nets here) and leaves them the lower layers
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -allow_congestion -congestion_iterations 100 -congestion_report_file [report_file congestion_eco.rpt]
    write_guides $::build_dir/eco_global.guide

    # Guides of each net, from a file that write_guides wrote: the net's name, then its boxes in brackets
    proc read_guide_file {file} {
        set stream [open $file]
        set guides {}
        set net {}
        set lines {}
        foreach line [split [read $stream] \n] {
            if {$net eq {}} {
                if {[string trim $line] ne {}} { set net [string trim $line] }
            } elseif {$line eq ")"} {
                dict set guides $net [join [concat $lines [list $line]] \n]
                set net {}
                set lines {}
            } else {
                lappend lines $line
            }
        }
        close $stream
        if {$net ne {}} { stop "$file ends inside the guides of $net" }
        return $guides
    }
    set routed [read_guide_file $::build_dir/eco_routed.guide]
    set fresh [read_guide_file $::build_dir/eco_global.guide]
    set stream [open $changed_list]
    set changed {}
    foreach name [split [string trim [read $stream]] \n] { dict set changed $name 1 }
    close $stream
    set kept 0
    set stream [open $::build_dir/eco.guide w]
    dict for {net boxes} $fresh {
        if {![dict exists $changed $net] && [dict exists $routed $net]} {
            set boxes [dict get $routed $net]
            incr kept
        }
        puts $stream $net
        puts $stream $boxes
    }
    close $stream
    puts "ECO guides: [dict size $fresh] nets, $kept from the detailed route, [expr {[dict size $fresh] - $kept}] new"
    exit
}

# Every signal wire goes and the whole slice is routed again on the merged guides
if {$step eq "detail"} {
    read_db [stage_db 6_route_eco]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    read_guides $::build_dir/eco.guide
    set detail_route_passes 19
    set detail_route_output 6_route
    source $::env(KSD_FLOW)/common/detail_route.tcl
    exit
}

# Repair step
read_db [stage_db 6_route_detail]
set ::clock_tree_built 1
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Parasitics of the detailed routes, then the constraints. The port budgets count from the register
# nearest the mean clock arrival, which the SDC picks when it is read: read before the parasitics, it
# picked one 7 ps late at SS on this route, and the final report of run slice-sixth-route one 76 ps
# late, so the flow's fill inputs read -59.7 ps where sign-off read -6.9 ps.
foreach corner $corners {
    read_spef -corner $corner $::build_dir/6_route_detail.spef
}
read_constraints $sdc_file
relax_scan_enable
lassign [::clock_arrival::measure clk] name arrivals means
foreach {key pin} [array get ::clock_arrival::chosen] {
    set reference [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner $corners {
        puts [format "port budgets count from %s: %+.1f ps from the mean at %s" [lindex [split $key ,] 1] \
            [sta::time_sta_ui [expr {[dict get $reference clk $corner] - [dict get $means $corner]}]] $corner]
    }
}
report_corners "detailed route, extracted"
report_check_types -max_slew -max_capacitance -violators -corner SS > [report_file eco_before_slew.txt]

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

# Delay from a driver to a group of its sinks, and their slew, at each corner: {corner {min|max {ps ps}}}
proc wire_to_pins {driver pins} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set start(min) [::clock_arrival::edges [lindex [$driver vertices] 0] rise min]
    set start(max) [::clock_arrival::edges [lindex [$driver vertices] 0] rise max]
    set wire {}
    foreach corner $::corners {
        set scene [list [sta::find_scene $corner]]
        foreach side {min max} {
            set delays {}
            set slews {}
            foreach pin $pins {
                set vertex [lindex [$pin vertices] 0]
                set arrival [dict get [::clock_arrival::edges $vertex rise $side] [list clk $corner rise]]
                lappend delays [sta::time_sta_ui [expr {$arrival - [dict get $start($side) [list clk $corner rise]]}]]
                lappend slews [sta::Vertex_slew_scenes_string $vertex rise $scene $side 0 4]
            }
            dict set wire $corner $side [list [tcl::mathfunc::$side {*}$delays] [tcl::mathfunc::$side {*}$slews]]
        }
    }
    return $wire
}

# Clock pins over clock_pin_slew at SS, grouped within clock_group_span of the group's first pin, get a
# leaf buffer of their own at the group's centre. Sign-off holds clock pins to 60 ps at TT, and we build
# for it at SS. The tree builder could not place some leaf buffers over the banks and legalized them
# beside the bank row, up to 54 um from their sinks. Only slow pins get one: the buffer delays its
# sinks, and in run slice-sixth-route a buffer given to a port register for its distance alone put it
# 0.4 ps over the port skew limit.
set clock_pin_slew 50.0
set clock_group_span 20.0
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set slow {}
    foreach iterm [$net getITerms] {
        if {![$iterm isClocked] || [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max_rise]
        lassign [$iterm getAvgXY] found x y
        if {$slew > $clock_pin_slew} {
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
        set driver [$net getFirstOutput]
        set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set wire [wire_to_pins $driver_pin $pins]
        incr leaf_buffers
        insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location [list $cx $cy] \
            -buffer_name eco_clkbuf_$leaf_buffers -net_name eco_clknet_$leaf_buffers
        # insert_buffer appends a number to the names that it is given: take the new net from a sink
        set leaf [[lindex $group 0 0] getNet]
        if {$leaf eq "NULL" || $leaf eq $net} { stop "insert_buffer did not take the sinks of [$net getName]" }
        $leaf setSigType CLOCK

        # The buffer's input has no node in the extracted net, so it would be timed with neither the wire
        # delay nor the slew that its sinks had (in run slice-eighth-route the hold repair read +10.1 ps
        # at FF behind eco_clkbuf_5 and the routed slice -27.7 ps). The routes of the driver's net stay,
        # so the buffer's input takes the old wire's delay and slew at the sinks.
        set buffer [[$leaf getFirstOutput] getInst]
        set input [sta::find_pin [$buffer getName]/A]
        foreach corner $corners {
            foreach side {min max} {
                lassign [dict get $wire $corner $side] delay slew
                set_assigned_delay -net -scene $corner -$side -from $driver_pin -to $input $delay
                set_assigned_transition -scene $corner -$side $slew $input
            }
        }
        puts [format "clock leaf %s: %d pins up to %.1f ps get eco_clkbuf_%d at (%.1f, %.1f)" [$net getName] \
            [llength $group] [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]] $leaf_buffers $cx $cy]
    }
}
puts "clock leaf buffers: $leaf_buffers"

# Margins for what the extracted routes do not show: the new nets, which are timed without wires until
# they are routed, and the 4 to 6 ps by which flat timing at the top reads hold inside a slice worse.
set eco_setup_margin 10
set eco_hold_margin 10
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
report_corners "repaired on the detailed routes"
report_checks -path_delay max -group_path_count 20 -format end -corner SS > [report_file eco_setup_ends.txt]
report_checks -path_delay min -group_path_count 20 -format end -corner FF > [report_file eco_hold_ends.txt]

# repair_design plans its buffers on each net's Steiner tree, not on its routes, so a net that the route
# stage's global router took far around keeps its slew: u_crossbar.lanes[0].picked[27] runs 369 um
# between pins 48 um apart and reads 0.906 ns at its load. Nets still over repair_design's own target
# (the standard cells' 320 ps less slew_margin) lose their wires and guides here and get a new global
# route in the guides step, as the changed nets do. The limit is set last, because it also holds the macros' pins, which keep
# their own.
set slew_limit 320
set_max_transition [expr {$slew_limit * (100 - $slew_margin) / 100.0}] [current_design]
report_check_types -max_slew -max_capacitance -violators -no_line_splits > [report_file eco_design_slew.txt]
set released {}
set stream [open [report_file eco_design_slew.txt]]
foreach line [split [read $stream] \n] {
    if {![string match "*(VIOLATED)" $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL"} {
        set net [get_nets -of_objects [get_ports [lindex $line 0]]]
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    } else {
        set net [get_nets -of_objects $pin]
    }
    set net [sta::sta_to_db_net $net]
    if {[dict exists $released [$net getName]]} continue
    dict set released [$net getName] 1
    puts "released [$net getName] for [lindex $line 0] at [lindex $line 2] ps"
}
close $stream
puts "nets released for a new global route: [dict size $released]"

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

# Nets whose pins changed, or whose cells changed or moved, get new guides. global_route passes over a
# net that still has wires and keeps its old guides, so they lose their wires and guides here (in run
# slice-eighth-route 130 of the 227 changed nets kept their old guides, and the new wire buffer wire7111
# read 0.343 ns at its input behind a net that still ran 180 um for 36 um). Clock nets keep theirs,
# because the leaf buffers above are timed with the old wire.
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]
        || [dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed_insts $name 1
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]
        || [dict exists $released $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} continue
    lappend rerouted $name
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* $name] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
    }
}
puts "ECO: [dict size $changed_insts] new or changed cells, [llength $rerouted] nets to route again"
set stream [open $changed_list w]
puts $stream [join $rerouted \n]
close $stream
check_supply_pins
write_db [stage_db 6_route_eco]
