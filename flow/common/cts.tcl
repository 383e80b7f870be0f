# Clock tree and timing repair at SS and FF: 4_place.odb -> 5_cts.odb
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 4_place]
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Macro clock pins off the clock nets while the tree is built. The tree builder would give the
# macros a tree of their own, clocked well apart from the registers that they talk to.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set macro_clock_pins {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ni $clock_tree_macros} continue
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "Macro clock pins held off the tree: [llength $macro_clock_pins]"

# Clock gates that drive hundreds of registers are split into copies, one per group of nearby registers.
# The tree builder hangs a whole tree below each gate and balances it only coarsely against the free
# branches, so a gate of 1,000 registers arrived 50 ps after the mean. Groups come from halving the
# register set along its longer side until each fits the limit.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}
set gate_copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    set groups [split_sinks $sinks $clock_gate_max_sinks]
    set name [$inst getName]
    set copy 0
    foreach group $groups {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
        set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
        if {$copy == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $master ${name}_copy$copy]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_copy${copy}_gclk]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] connect $net
            }
            incr gate_copies
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr copy
    }
}
puts "Clock gate copies added: $gate_copies"
detailed_placement
check_supply_pins

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets

# Each macro joins the register tree through a buffer of its own, fed from the ungated tree net
# from which it lands closest to the registers' mean arrival. The macro clock pins load 25 fF
# each, too much to hang on a register leaf. Arrivals are the slow corner's, with the buffer and
# its wire estimated from the distance.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc ungated {inst} {
    while {$inst ne "NULL"} {
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        set inst [driver_of $net]
    }
    return [expr {$net in $::clock_nets}]
}
estimate_parasitics -placement
set feeds {}
set register_arrivals {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![ungated $inst]} continue
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        dict set feeds $net [list {*}[$driver getLocation] $arrival]
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend register_arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
        }
    }
}
if {![dict size $feeds] || ![llength $register_arrivals]} { stop "the tree has no ungated register leaf" }
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

set pins_of {}
foreach iterm $macro_clock_pins {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set macro_master [[ord::get_db] findMaster $cts_macro_buffer]
set index 0
dict for {name iterms} $pins_of {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    set best 0
    dict for {net feed} $feeds {
        lassign $feed feed_x feed_y arrival
        set distance [ord::dbu_to_microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
        set estimate [expr {$arrival + $cts_macro_delay + $cts_wire_delay * $distance}]
        set miss [expr {abs($estimate - $target)}]
        if {$nearest eq "" || $miss < $best} {
            set nearest $net
            set best $miss
        }
    }
    set buffer [odb::dbInst_create $block $macro_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr index
}
puts [format "Macro clock buffers: %d, aimed at %.1f ps" $index $target]
detailed_placement

# Port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
relax_scan_enable
estimate_parasitics -placement
report_corners "clock tree built"
report_clock_skew -digits 1

# Setup, then hold at both corners with a margin for the routed parasitics and the top. Slew and
# capacitance keep a margin too, since routed wires came out longer than the estimates.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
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
report_corners "clock tree repaired"
report_clock_skew -digits 1
report_clock_latency -digits 1 > [report_file cts_latency.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file cts_paths.txt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file cts_hold_paths.txt]
report_design_area
write_db [stage_db 5_cts]
