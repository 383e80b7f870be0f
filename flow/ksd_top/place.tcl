# Placement of the top logic around the fixed slices: 3_pdn.odb -> 4_place.odb
source $::env(KSD_FLOW)/common/setup.tcl

# Until the slice flow writes its views, the slice is timed by the model of its placed database
set model [expr {[info exists ::env(KSD_MODEL_LIB)] ? $::env(KSD_MODEL_LIB) : ""}]
if {![llength $macro_libs] && $model ne ""} { read_liberty $model }
read_db [stage_db 3_pdn]
read_constraints $sdc_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scan_en switches only in shift, at a tenth of the functional rate, and sign-off holds it by case
# analysis in each mode. The flow leaves it free so that gated registers stay timed, and gives its
# paths the shift period, so that repair builds no functional-speed tree for it.
set_multicycle_path -setup 10 -from [get_ports $scan_enable]
set_multicycle_path -hold -end 9 -from [get_ports $scan_enable]

# test_mode is free here too, so rst_n also reaches every synchronous reset through the synchronizer
# bypass, a path that exists only in shift. It gets the shift period, as the shift mode gives it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins] [expr {10 * $clock_period_ps}]

set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Paths into and out of a slice are timed only once a timing model is read
set slice_timed [expr {[llength $macro_libs] || $model ne ""}]
if {$slice_timed} {
    check_constraints {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
} else {
    puts "NOTE: no timing model of ksd_slice; paths into and out of the slices are not timed"
}

# A buffer on every port, placed in the strips by its pin
buffer_ports -inputs -outputs

proc pin_center {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} { return [expr {round($value * $::dbu)}] }
set held {}

# Pipeline stages of the slices' chains, held through global placement halfway between the test pin
# and the slice pin, in the arm's outer strip. A slice is up to 1 mm from the corner block, too far for
# either the 538 ps that the pin's budget leaves or the period less the slice's setup; each half fits.
set slices {}
set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_(in|out)_stage\\?\[(\d+)\\?\]} [$inst getName] -> side chain]} {
        dict set stages $side $chain $inst
    }
    if {[[$inst getMaster] getName] ne "ksd_slice"} continue
    regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slices $index $inst
}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set index [expr {$chain / 4}]
    set slice [dict get $slices $index]
    foreach side {in out} {
        if {![dict exists $stages $side $chain]} { stop "no scan_${side}_stage\[$chain\]" }
        set stage [dict get $stages $side $chain]
        lassign [pin_center "scan_$side\[$chain\]"] x y
        set box [[$slice findITerm "scan_$side\[[expr {$chain % 4}]\]"] getBBox]
        if {$index < 4} {
            set x [expr {($x + [$box xMin]) / 2}]
            set y [um [expr {$outer_long / 2}]]
        } else {
            set x [um [expr {$outer_short / 2}]]
            set y [expr {($y + [$box yMin]) / 2}]
        }
        $stage setLocation $x $y
        $stage setPlacementStatus FIRM
        lappend held $stage
    }
}

# Fill and tile-setting stages of the short-arm slices. Each flop of a slice's last stage stands in the
# channel below the slice, in front of the pin that it drives, and the flop before it at the same x,
# halfway along the route from the fill pins: west along the long arm's outer strip, then north over
# the slices on M7. Global placement holds both there, and legalization spreads them. Left free, global
# placement drew them toward the corner block, up to 450 um short of slice 7 (run top-route-3); held
# in the outer strip, their wires crowded its 20 um and overflowed there (run top-route-4, first route).
proc driving_flop {net} {
    # The flop that drives the net, directly or through one inverter or buffer
    for {set hop 0} {$hop < 2} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} { return $driver }
        if {![regexp {^(INV|BUF)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc hold_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
    lappend ::held $inst
}
set strip_y [um [expr {$outer_long / 2}]]
for {set index 4} {$index < 8} {incr index} {
    set slice [dict get $slices $index]
    set channel_y [expr {[[$slice getBBox] yMin] - [um 5.0]}]
    set pin_x 0
    for {set bit 0} {$bit < 128} {incr bit} {
        set pin_x [expr {$pin_x + [lindex [pin_center "fill_data\[[expr {128 * $index + $bit}]\]"] 0]}]
    }
    set pin_x [expr {$pin_x / 128}]
    set last 0
    set before 0
    foreach iterm [$slice getITerms] {
        if {![regexp {^(fill_valid|fill_data|cfg_valid|cfg_modulus|cfg_lines|cfg_passes)} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set flop [driving_flop [$iterm getNet]]
        if {$flop eq "" || [lsearch -exact $::held $flop] >= 0} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        hold_at $flop $x [expr {$channel_y + ($last % 4) * [um 0.54]}]
        incr last

        set source [driving_flop [[$flop findITerm D] getNet]]
        if {$source eq "" || [lsearch -exact $::held $source] >= 0} continue
        set west [expr {$pin_x - $x}]
        set half [expr {($west + $channel_y - $strip_y) / 2}]
        if {$half <= $west} {
            hold_at $source [expr {$pin_x - $half + ($before % 16) * [um 2.2]}] \
                [expr {$strip_y - [um 8.0] + (($before / 16) % 14) * [um 1.08]}]
        } else {
            hold_at $source $x [expr {$strip_y + $half - $west + ($before % 8) * [um 0.54]}]
        }
        incr before
    }
    if {$last < 129} { stop "[$slice getName]: only $last last fill stage flops found" }
    puts "[$slice getName]: $last last-stage and $before earlier fill flops held"
}

# The sequencer in the corner block's south-east corner, nearest the fill ports: fill_ready_q and the
# ingress control take fill_valid and drive fill_ready within the 40% port budgets. Global placement
# holds its cells on a grid there, and legalization spreads them.
set corner_east [lindex [pin_center "digit_valid\[4\]"] 0]
set sequencer {}
foreach inst [$block getInsts] {
    if {[string match u_sequencer.* [$inst getName]]} { lappend sequencer $inst }
}
set columns [expr {int(ceil(sqrt([llength $sequencer] * 2)))}]
set pitch [um 3.0]
foreach inst $sequencer {
    set slot [lsearch -exact $sequencer $inst]
    $inst setLocation [expr {$corner_east - [um 12.0] - ($slot % $columns) * $pitch}] [expr {[um 2.0] + ($slot / $columns) * $pitch}]
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "sequencer: [llength $sequencer] cells held in the corner block's south-east corner"

# The sequencer's own logic (the cells whose every load is a sequencer cell) is held at the mean place
# of its loads. With only its flops held, global placement drew that logic toward the register file
# and the fill pins: in run top-route-5 a path from one counter flop to another ran from (137, 121) to
# (321, 9) um and back, -223 ps at placement.
proc sequencer_load {iterm} {
    set inst [$iterm getInst]
    return [expr {[dict exists $::cone [$inst getName]] ? [dict get $::cone [$inst getName]] : ""}]
}
set cone {}
foreach inst $sequencer { dict set cone [$inst getName] [$inst getLocation] }
set pending $sequencer
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [dict exists $cone [$driver getName]]} continue
        if {[$driver getPlacementStatus] eq "FIRM" || [$driver isBlock]} continue
        if {[regexp {^(SDF|DFF|ICG|TIE)} [[$driver getMaster] getName]]} continue
        if {[regexp {^(input|output)\d+$} [$driver getName]]} continue
        set places {}
        foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} { set places {}; break }
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} continue
                set place [sequencer_load $load]
                if {$place eq ""} { set places {}; break }
                lappend places $place
            }
            if {![llength $places]} break
        }
        if {![llength $places]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
        dict set cone [$driver getName] [list $x $y]
        hold_at $driver $x $y
        lappend pending $driver
    }
}
puts "sequencer: [expr {[dict size $cone] - [llength $sequencer]}] cells of its own logic held by their loads"

# rst_n forces digit_valid low after each slice's port register, as far as 1 mm from its pin, within a
# core period. The AND gates hang on a buffer trunk of their own that runs from the pin's buffer
# through the corner block to the inner corner, then along both inner strips. It is built before
# global placement, from the pin positions.
set reset_root [[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst]
set reset_net [[$reset_root findITerm Y] getNet]
set trunk_gates {}
for {set index 0} {$index < 8} {incr index} {
    set port_buffer [[lindex [[[$block findBTerm "digit_valid\[$index\]"] getNet] getITerms] 0] getInst]
    set gate ""
    foreach iterm [[[$port_buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    set pin ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $reset_net} { set pin $iterm }
    }
    if {$pin eq ""} { stop "digit_valid\[$index\] is not gated by rst_n" }
    lassign [pin_center "digit_valid\[$index\]"] x y
    lappend trunk_gates [list $index $pin $x $y]
}

set trunk_master [[ord::get_db] findMaster $reset_trunk_cell]
set trunk_pitch [um $reset_trunk_pitch]
set trunk_count 0
proc trunk_buffer {name net x y} {
    set buffer [odb::dbInst_create $::block $::trunk_master $name]
    set out [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus FIRM
    lappend ::held $buffer
    incr ::trunk_count
    return $out
}

# One straight run of the trunk from (x0, y0) in the direction (ux, uy), with a buffer every trunk_pitch.
# A run with gates ends at the farthest gate, and each gate hangs on the last buffer before it; a run
# without gates is length long. Returns the net of the last buffer.
proc trunk_run {name net x0 y0 ux uy length gates} {
    set reach $length
    foreach gate $gates {
        lassign $gate index pin gx gy
        set reach [expr {max($reach, ($gx - $x0) * $ux + ($gy - $y0) * $uy)}]
    }
    set nets {}
    for {set at 0} {$at <= $reach} {incr at $::trunk_pitch} {
        set net [trunk_buffer ${name}_[llength $nets] $net [expr {$x0 + $ux * $at}] [expr {$y0 + $uy * $at}]]
        lappend nets $net
    }
    foreach gate $gates {
        lassign $gate index pin gx gy
        set along [expr {($gx - $x0) * $ux + ($gy - $y0) * $uy}]
        set step [expr {min([llength $nets] - 1, max(0, int($along / $::trunk_pitch)))}]
        $pin disconnect
        $pin connect [lindex $nets $step]
    }
    return [lindex $nets end]
}

set corner_x [expr {[lindex [pin_center "digit_valid\[4\]"] 0] - [um [expr {$inner_strip / 2}]]}]
set corner_y [expr {[lindex [pin_center "digit_valid\[0\]"] 1] - [um [expr {$inner_strip / 2}]]}]
set long_gates {}
set short_gates {}
foreach gate $trunk_gates {
    if {[lindex $gate 0] < 4} { lappend long_gates $gate } else { lappend short_gates $gate }
}
lassign [pin_center rst_n] root_x root_y
set net [trunk_run rst_n_trunk_pin $reset_net $root_x $root_y 1 0 [expr {$corner_x - $root_x}] {}]
set net [trunk_run rst_n_trunk_corner $net $corner_x $root_y 0 1 [expr {$corner_y - $root_y}] {}]
trunk_run rst_n_trunk_long $net $corner_x $corner_y 1 0 0 $long_gates
trunk_run rst_n_trunk_short $net $corner_x $corner_y 0 1 0 $short_gates
puts "rst_n trunk: $trunk_count buffers of $reset_trunk_cell every $reset_trunk_pitch um"

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The top's own chains by location
source $::env(KSD_FLOW)/ksd_top/scan_stitch.tcl

# One tie cell for each load, placed beside it. Synthesis shares one tie cell among loads across the
# die: in run top-route-4 one TIELO drove two AXI response port buffers and the unused credit pins of
# all eight slices, with 1.8 ns of slew.
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]
check_supply_pins

estimate_parasitics -placement
report_slack "global placement"
repair_design -max_wire_length $repeater_wire_length
repair_timing -setup -repair_tns 100
detailed_placement

# Legalizing in the crowded outer strip moves buffers of the long port paths; repair once more on
# the legal placement
estimate_parasitics -placement
report_slack "legalized"
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
if {$slice_timed} { check_constraints }
check_supply_pins

estimate_parasitics -placement
report_slack "placed"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file place_paths.txt]
report_tns > [report_file place_slack.txt]
report_wns >> [report_file place_slack.txt]
report_design_area >> [report_file place_slack.txt]
write_db [stage_db 4_place]
