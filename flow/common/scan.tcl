# Scan flops and clock-gate test enables on the synthesized netlist: 1_synth.v -> 1_synth.odb
source $::env(KSD_FLOW)/common/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

set enable_net [[$block findBTerm $scan_enable] getNet]

# Each DFFHQNxN becomes SDFHxN of the same flavour: same D, CLK and QN, with SE on scan_en.
# SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { stop "no scan twin for $master_name" }
    set name [$inst getName]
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
puts "Scan flops: $swapped"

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
