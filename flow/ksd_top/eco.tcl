# Timing ECO on the routed top: 6_2_route_detail.odb -> 6_route.odb, in four sessions (KSD_ECO_STEP).
# The route stage repairs on FastRoute's routes, but the detailed router takes some nets far longer ways
# (in run top-route-4, three BUFx3 on 58 to 84 fF between slice 7's fill stages, 330 to 450 ps of slew).
# The clock and repair steps time the detailed routes as extracted and repair on them: the clock leaves
# whose sinks lie far from their buffer, one tie cell for each load, slew and capacitance, setup, then
# hold.
# Cells that were there stay in place; only new and resized cells are legalized, and only the nets whose
# pins changed lose their wires. The guides step routes the changed nets globally with the slices'
# routing copies, as the route stage does, and keeps the route stage's guides for every other net: a
# global route with the slices as BLOCK masters gave every net new guides, the unchanged nets' wires
# over the slices fell outside them, and the detailed router reworked the whole die (1,544,968 markers
# after its first pass in the trial on run top-route-8). The detail step then routes every net again on
# these guides: the router does not take up the kept wires of the top (with the route stage's guides it
# found 2,338 nets broken at the slice pins, and crashed, in the third trial on run top-route-8), and
# the unchanged nets' guides bring back routes close to those that the repair timed.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
set step $::env(KSD_ECO_STEP)

# The guide and detail steps serve revision B's ECO too, which names its own database, net list, the
# guides of its start and the routed database that its first round writes
proc eco_input {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set changed_db [eco_input KSD_ECO_DB [stage_db 6_3_eco_repair]]
set changed_list [eco_input KSD_ECO_NETS $::build_dir/eco_changed_nets.txt]
set kept_guides [eco_input KSD_ECO_GUIDES $::build_dir/route.guide]

if {$step eq "guides"} {
    source $::env(KSD_FLOW)/ksd_top/routing_copies.tcl
    read_db $changed_db

    # The constraints mark the clock nets for the global router, which otherwise takes them as signal
    # nets (GRT-0019 found 0 clock nets here on run top-eco-8b) and leaves them the lower layers
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    use_routing_copies
    global_route -allow_congestion -verbose -critical_nets_percentage 0 \
        -congestion_report_file [report_file congestion_eco.rpt]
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
    set routed [read_guide_file $kept_guides]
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
    puts "ECO guides: [dict size $fresh] nets, $kept from the route stage, [expr {[dict size $fresh] - $kept}] new"
    exit
}

if {$step eq "detail"} {
    read_db $changed_db
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    read_guides $::build_dir/eco.guide
    set detail_route_passes 19
    set detail_route_output [eco_input KSD_ECO_OUTPUT 6_route]
    source $::env(KSD_FLOW)/common/detail_route.tcl
    file copy -force $::build_dir/eco.guide $::build_dir/$detail_route_output.guide
    exit
}

# Clock and repair steps. The clock step extracts the detailed routes and makes the clock edits in a
# session that reads the extraction alone: in one with placement estimates under it, insert_buffer on
# a clock net stops with EST-0104. The repair step then repairs the data paths with the estimates.
# The hold margin is smaller than the route stage's: with that stage's 15 ps, the ECO on run
# top-route-8 added 897 hold buffers, with 2 ps 217 changed cells in all.
set hold_margin $eco_hold_margin
read_db [stage_db [expr {$step eq "clocks" ? "6_2_route_detail" : "6_3_eco_clocks"}]]
set ::clock_tree_built 1
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Parasitics of the detailed routes. The tech LEF gives the cuts no resistance, so they get the
# platform's values (its setRC.tcl), as in sign-off's extraction.
if {$step eq "clocks"} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::build_dir/6_2_route_detail.spef
}

# In the repair step every net first gets an estimate from placement, which the extraction then
# replaces, so that the repairs estimate the nets that they make in the same way. With the extraction
# alone they were timed without wires; an estimate made after reading the SPEF stops the resizer
# (EST-0104), and one from global routes stops it where a route misses a slice pin (RSZ-0074), since
# the slices are blocks here. The clock step's new nets get estimates too.
if {$step eq "repair"} { estimate_parasitics -placement }
foreach corner $corners {
    read_spef -corner $corner $::build_dir/6_2_route_detail.spef
}

# Constraints after the parasitics, as sign-off reads them: the port budgets count from the register
# nearest the mean clock arrival, which the SDC picks when it is read
read_constraints $sdc_file
relax_scan_enable
report_corners [expr {$step eq "clocks" ? "detailed route, extracted" : "clock edits, extracted and estimated"}]

# Each net's pins, and each cell's master and place, before the edits of both steps
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
if {$step eq "clocks"} {
    set before_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set before_nets [$net getName] [net_pins $net]
    }
    set before_insts {}
    foreach inst [$block getInsts] {
        dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set stream [open $::build_dir/eco_before.tcl w]
    puts $stream [list set before_nets $before_nets]
    puts $stream [list set before_insts $before_insts]
    close $stream
    report_check_types -min_pulse_width -violators -corner SS > [report_file eco_before_pulse.txt]
    remove_fillers

    # Clock leaves far from their buffer get a buffer of their own (clock_leaves.tcl). Revision B's
    # second round (KSD_ECO_CLOCKS=0) holds the clock tree as it is.
    if {[eco_input KSD_ECO_CLOCKS 1]} {
        source $::env(KSD_FLOW)/ksd_top/clock_leaves.tcl
        puts "clock leaf buffers: [buffer_far_clock_leaves eco_clkbuf]"
        puts "clock buffers for slow clock pins: [buffer_slow_clock_pins eco_clkslew $eco_clock_pin_slew]"
        puts "clock buffers for early port registers: [delay_early_port_registers eco_clkport $eco_port_skew_target 6]"

        # The tree stage balanced the slices on placement estimates, and their routed clock came up to
        # 111 ps before the port registers' mean at SS (top-route-9). Slices whose registers, the
        # arrival at the slice's clock pin plus its own mean insertion delay, come more than 20 ps
        # before that mean get a clock buffer in front of the pin, in up to 8 rounds.
        set stream [open $slice_views/ksd_slice_clock.txt]
        regexp {clock at SS: mean insertion ([-\d.]+) ps} [read $stream] -> slice_insertion
        close $stream
        set registers [port_registers {rst_n axi_rst_n scan_en test_mode}]
        set slice_buffers 0
        for {set round 1} {$round <= 8} {incr round} {
            set values {}
            foreach name $registers {
                foreach iterm [[$block findInst $name] getITerms] {
                    if {[$iterm isClocked] && ![$iterm isOutputSignal]} { lappend values [get_property [iterm_pin $iterm] arrival_max_rise] }
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set early 0
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set iterm [$inst findITerm clk]
                set arrival [expr {[get_property [iterm_pin $iterm] arrival_max_rise] + $slice_insertion}]
                puts [format "slices, round %d: %s at %.1f ps, %+.1f ps from the port registers" $round [$inst getName] \
                    $arrival [expr {$arrival - $mean}]]
                if {$arrival >= $mean - 20.0} continue
                lassign [$iterm getAvgXY] found x y
                incr slice_buffers
                incr early
                buffer_clock_pins [list [list $iterm $x $y $arrival]] eco_clkslice_$slice_buffers
            }
            if {!$early} break
        }
        puts "clock buffers for early slices: $slice_buffers"
    }

    # One tie cell for each load: synthesis shares one tie cell among loads across the die
    repair_tie_fanout -separation 1 [join [list [lindex $tie_low 0] [lindex $tie_low 1]] /]
    repair_tie_fanout -separation 1 [join [list [lindex $tie_high 0] [lindex $tie_high 1]] /]
    report_corners "ECO, clock edits"
    write_db [stage_db 6_3_eco_clocks]
    exit
}
source $::build_dir/eco_before.tcl

# Revision B's second round: registers, slices, macros and clock cells keep their masters and places.
# They are given their masters back after the repairs: held as dont_touch, their data pins stop
# repair_design (RSZ-3006, a buffer before a held register's D).
set clock_cells {}
if {![eco_input KSD_ECO_CLOCKS 1]} {
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set clock_cells [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }
        }
    }
    puts "clock tree held: [dict size $clock_cells] cells"
}

# The nets from the input ports to their port buffers are left alone by the hold repair. On run
# top-eco-8, whose repairs timed new nets without wires, it put HB4xp67 cells between fill inputs and
# port buffers that stand up to 134 um from their pins: 276 ps and 0.41 ns of slew at SS on the 67 um
# that one of them drove. The slew repair may still buffer them (0.39 ns at input62/A on run
# top-eco-8b, where they were held for all repairs).
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    lappend port_nets [get_nets [[$bterm getNet] getName]]
}
report_check_types -max_slew -max_capacitance -violators -corner SS > [report_file eco_before_slew.txt]

repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $repeater_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
set_dont_touch $port_nets
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use

# Endpoints that repair_timing leaves short of hold get the smallest delay cell in front of them, while
# their setup slack allows: on run top-route-8 it left a slice's credit input 17 ps short at FF, a
# second pass of it added nothing, and an HB4xp67 there took its setup slack at SS from 112 to -20.5 ps.
set hold_pads 0
for {set round 0} {$round < 3} {incr round} {
    # Names and slacks first: an inserted cell invalidates the paths that the timer returned
    set short [lmap path [find_timing_paths -path_delay min -corner FF -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        list [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }]
    if {![llength $short]} break
    foreach entry $short {
        lassign $entry name slack
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < 50} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr hold_pads
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold_$hold_pads
        puts [format "hold pad eco_hold_%d before %s (%.1f ps at FF)" $hold_pads $name $slack]
    }
}
unset_dont_touch $port_nets
report_corners "ECO, repaired"
report_checks -path_delay max -group_path_count 10 -format end -corner SS > [report_file eco_setup_ends.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [report_file eco_setup_path.txt]
report_checks -path_delay min -group_path_count 10 -format end -corner FF > [report_file eco_hold_ends.txt]

set restored 0
dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
}
if {[dict size $clock_cells]} { puts "registers and clock cells given their masters back: $restored" }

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
set rerouted {}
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
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "ECO: [dict size $changed_insts] new or changed cells, [llength $rerouted] nets to route again"
set stream [open $changed_list w]
puts $stream [join $rerouted \n]
close $stream
report_corners "ECO, legalized"
write_db [stage_db 6_3_eco_repair]
