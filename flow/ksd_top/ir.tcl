# Static IR drop of the top grid, fed at the bumps: KSD_IR_DB (default 4_place.odb) -> reports/ir_*
# Each slice draws its power through the vias that join the top's M7 straps to its M6 supply pins, in
# equal shares, so that its current spreads over its whole outline as the slice grid would spread it.
# The top's own cells draw what the timer estimates for them.
source $::env(KSD_FLOW)/common/setup.tcl
set started [clock seconds]
set summary_file [report_file ir_summary.txt]
file delete $summary_file
set database [expr {[info exists ::env(KSD_IR_DB)] ? $::env(KSD_IR_DB) : [stage_db 4_place]}]
read_db $database
read_constraints $sdc_file
set_wire_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill cells draw no current, and their supply pins are most of the solver's nodes: on the routed top
# of run top-route-3 the worst VDD drop was the same without them (20.739 against 20.738 mV), and a
# rail's solve took about 3.5 instead of 6 to 10 minutes
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    odb::dbInst_destroy $inst
    incr fillers
}
puts "fill cells left out: $fillers"

# The kit's LEF gives no layer a resistance and setRC.tcl stops at M7. These are M8 and M9 from the
# kit's extraction rules (rcx_patterns.rules, RESOVER at the minimum width of 40 nm), in setRC.tcl's units.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Slice power: the slice's whole power in mW when given, else the plan's macros and logic
if {[info exists ::env(KSD_SLICE_MW)]} {
    set slice_mw $::env(KSD_SLICE_MW)
    if {![string is double -strict $slice_mw] || $slice_mw <= 0} { stop "KSD_SLICE_MW is no power in mW: '$slice_mw'" }
    set slice_power_from KSD_SLICE_MW
} else {
    set slice_mw [expr {$slice_macro_mw + $slice_logic_mw}]
    set slice_power_from [format "plan: %.1f mW macros + %.1f mW logic" $slice_macro_mw $slice_logic_mw]
}
set slice_watts [expr {$slice_mw / 1000.0}]

# A current sink for each via onto a slice pin: a small block with one M6 supply pin under the via.
# The masters exist only in this session.
set sink_lef [open $build_dir/ir_sinks.lef w]
puts $sink_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
    puts $sink_lef "MACRO ksd_slice_sink_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.078 BY 0.078 ;"
    puts $sink_lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.078 0.078 ;\n    END\n  END $net"
    puts $sink_lef "END ksd_slice_sink_$net"
}
puts $sink_lef "END LIBRARY"
close $sink_lef
read_lef -library $build_dir/ir_sinks.lef

set sink_half [expr {39 * $dbu / 1000}]
set sinks 0
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set master [[ord::get_db] findMaster ksd_slice_sink_$net]
    set vias {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set counts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ksd_slice"} continue
        set outline [$inst getBBox]
        set inside {}
        foreach via $vias {
            lassign $via x y
            if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} { lappend inside $via }
        }
        if {![llength $inside]} { stop "[$inst getName] has no $net via onto its M6 pins" }
        foreach via $inside {
            lassign $via x y
            set sink [odb::dbInst_create $block $master ir_sink_[incr sinks]]
            $sink setLocation [expr {$x - $sink_half}] [expr {$y - $sink_half}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net] connect $supply
            set_pdnsim_inst_power -inst [$sink getName] -power [expr {$slice_watts / [llength $inside]}]
            dict set sink_slice [$sink getName] [$inst getName]
        }
        lappend counts [llength $inside]
        puts "IR [$inst getName] $net: [llength $inside] vias of [format %.3f [expr {1000 * $slice_watts / [llength $inside]}]] mW"
    }
    dict set via_counts $net $counts
}

# Feed points: the sign-off configuration's [power] sources, so that both analyses feed the grid at the
# same places. Each point becomes a source as wide as the M9 strap under it.
set sources_file signoff/ksd_top.toml
set table ""
set feeds {}
foreach line [split [read [open $sources_file]] \n] {
    if {[regexp {^\s*\[\[?([^]]*)\]\]?\s*(#.*)?$} $line -> table]} continue
    if {$table eq "power" && [regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> net points]} {
        dict set feeds $net [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points]
    }
}
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    if {![dict exists $feeds $net] || ![llength [dict get $feeds $net]]} { stop "$sources_file lists no \[power\] sources.$net" }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set points 0
    set sources [open $build_dir/reports/ir_$net.vsrc w]
    foreach {whole layer x y} [dict get $feeds $net] {
        if {$layer ne "M9"} { stop "$sources_file feeds $net on $layer; the mesh is fed on M9" }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set width 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set width [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
                break
            }
        }
        if {!$width} { stop "feed point ($x, $y) of $sources_file is on no M9 wire of $net" }
        puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $volts]
        incr points
    }
    close $sources
    dict set feed_count $net $points
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set lines [list "database [file normalize $database] sha256 [lindex [exec sha256sum $database] 0]"]
lappend lines [format "slice power %.3f mW each (%s), spread over the vias onto its M6 pins; supply %.2f V" \
    $slice_mw $slice_power_from $supply_volts]
lappend lines "feed points: \[power\] sources of $sources_file on M9, VDD [dict get $feed_count VDD], VSS [dict get $feed_count VSS]"
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/reports/ir_$net.vsrc -voltage_file [report_file ir_$net.csv] -error_file [report_file ir_$net.err]
    set worst 0.0
    set worst_at ""
    set voltages [open [report_file ir_$net.csv]]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set node [lindex $fields 0]
            set owner [expr {[dict exists $sink_slice $node] ? " of [dict get $sink_slice $node]" : ""}]
            set worst_at [format "%s%s (%.3f, %.3f)" $node $owner [lindex $fields 3] [lindex $fields 4]]
        }
    }
    close $voltages
    set counts [dict get $via_counts $net]
    lappend lines [format "%s: %d vias onto %d slices (%d to %d each), worst drop %.3f mV, %.3f%% of %.2f V, at %s" $net \
        [tcl::mathop::+ {*}$counts] [llength $counts] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
        [expr {$worst * 1000}] [expr {100 * $worst / $supply_volts}] $supply_volts $worst_at]
}
lappend lines "run time [expr {[clock seconds] - $started}] s"

set summary [open $summary_file w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
