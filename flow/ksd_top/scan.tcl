# Scan flops, pipeline stages of the slices' chains and clock-gate test enables: 1_synth.v -> 1_synth.odb
source $::env(KSD_FLOW)/common/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $scan_enable] getNet]
set clock_net [[$block findBTerm clk] getNet]

proc is_synchronizer {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Each DFFHQNxN becomes SDFHxN of the same flavour: same D, CLK and QN, with SE on scan_en.
# SI stays open until the chains are stitched after global placement. Synchronizer flops stay as they are.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
    set name [$inst getName]
    if {[is_synchronizer $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { stop "no scan twin for $master_name" }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
puts "Scan flops: $swapped, synchronizer flops kept plain: $kept"
if {$kept == 0} { stop "no synchronizer flop found below $scan_exclude" }

# Pipeline flops of the slices' chains, from the RTL: one before and one after each slice chain.
# Each takes its own data as scan input too, so it passes the chain's data in both modes.
set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_(in|out)_stage\\?\[(\d+)\\?\]} [$inst getName] -> side chain]} {
        dict set stages $side $chain $inst
    }
}
proc through_inverter {net} {
    # The net itself, or the input net of the one inverter or buffer that drives it
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(INV|BUF)} [$master getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return $net
}
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ksd_slice"} continue
    if {![regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} { stop "slice [$inst getName] has no index" }
    dict set slices $index $inst
}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set slice [dict get $slices [expr {$chain / 4}]]
    set bit [expr {$chain % 4}]
    foreach side {in out} {
        if {![dict exists $stages $side $chain]} { stop "no scan_${side}_stage\[$chain\] flop in the netlist" }
        set stage [dict get $stages $side $chain]
        if {![string match SDF* [[$stage getMaster] getName]]} { stop "[$stage getName] is not a scan flop" }
        set data [[$stage findITerm D] getNet]
        set output [[$stage findITerm QN] getNet]
        if {$side eq "in"} {
            set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set pin_net [[$slice findITerm "scan_in\[$bit\]"] getNet]
            if {[through_inverter $data] ne $port_net || [through_inverter $pin_net] ne $output} {
                stop "[$stage getName] does not stand between scan_in\[$chain\] and [$slice getName]"
            }
        } else {
            set pin_net [[$slice findITerm "scan_out\[$bit\]"] getNet]
            if {[through_inverter $data] ne $pin_net} { stop "[$stage getName] does not take [$slice getName]'s scan_out\[$bit\]" }
        }
        [$stage findITerm SI] connect $data
    }
}
puts "Scan pipeline flops: [expr {2 * $slice_chains}]"

# Test enables of the clock gates from scan_en, so that shift opens every gate
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $enable_net
    incr gates
}
puts "Clock gates on scan_en: $gates"

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}

# Cell count of the netlist by kind
set counts [dict create flops 0 clock_gates 0 buffers 0 logic 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[string match BUF* $name]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set report [open [report_file synth_cells.txt] w]
dict for {kind count} $counts {
    puts $report "$kind $count"
}
puts $report "total [llength [$block getInsts]]"
close $report
puts "Cells: $counts"

write_db [stage_db 1_synth]
