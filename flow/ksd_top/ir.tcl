# Static IR drop of the top grid, fed at the bumps: KSD_IR_DB (default 4_place.odb) -> reports/ir_*.txt
# Each slice draws its macros and logic (config.tcl) through the vias that join the top's M7 straps to
# its M6 supply pins, in equal shares, so that its current spreads over its whole outline as the slice
# grid would spread it. The top's own cells draw what the timer estimates for them.
source $::env(KSD_FLOW)/common/setup.tcl
set database [expr {[info exists ::env(KSD_IR_DB)] ? $::env(KSD_IR_DB) : [stage_db 4_place]}]
read_db $database
read_constraints $sdc_file
set_wire_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance; these are its extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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

set slice_watts [expr {($slice_macro_mw + $slice_logic_mw) / 1000.0}]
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
        }
        puts "IR [$inst getName] $net: [llength $inside] vias of [format %.2f [expr {1000 * $slice_watts / [llength $inside]}]] mW"
    }
}

# Each rail has its own bump array at the bump pitch, the two offset by half a pitch in both directions.
# A bump feeds the mesh over its pad footprint; bumps over the notch belong to the array.
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set notches {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M9"} continue
    lappend notches [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set half [expr {$bump_size / 2}]
foreach {net offset volts} [list VDD [expr {$bump_pitch / 4}] $supply_volts VSS [expr {3 * $bump_pitch / 4}] 0.0] {
    set bumps 0
    set sources [open $build_dir/reports/ir_$net.vsrc w]
    for {set cy $offset} {$cy + $half <= $die_h} {set cy [expr {$cy + $bump_pitch}]} {
        for {set cx $offset} {$cx + $half <= $die_w} {set cx [expr {$cx + $bump_pitch}]} {
            set covered 0
            foreach notch $notches {
                lassign $notch nx0 ny0 nx1 ny1
                if {$cx + $half > $nx0 && $cx - $half < $nx1 && $cy + $half > $ny0 && $cy - $half < $ny1} { set covered 1 }
            }
            if {$covered} continue
            puts $sources [format "%.3f,%.3f,%.1f,%.3f" $cx $cy $bump_size $volts]
            incr bumps
        }
    }
    close $sources
    dict set bump_count $net $bumps
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set summary [open [report_file ir_summary.txt] w]
puts $summary "database $database"
puts $summary "slice power [format %.1f [expr {$slice_watts * 1000}]] mW each, spread over the vias onto its M6 pins; supply $supply_volts V"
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
            set worst_at [format "%s at (%.1f, %.1f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
    }
    close $voltages
    puts $summary [format "%s: %d bumps of %.0f um at %.0f um pitch, worst drop %.2f mV, %.2f%% of %.2f V, %s" $net \
        [dict get $bump_count $net] $bump_size $bump_pitch [expr {$worst * 1000}] [expr {100 * $worst / $supply_volts}] $supply_volts $worst_at]
}
close $summary
puts [read [open [report_file ir_summary.txt]]]
