# Static IR drop of the top grid, fed at the bumps: KSD_IR_DB (default 4_place.odb) -> reports/ir_*.txt
# Each slice draws its macros and logic as one current source (config.tcl); the top's own cells
# draw what the timer estimates for them.
source $::env(KSD_FLOW)/common/setup.tcl
set database [expr {[info exists ::env(KSD_IR_DB)] ? $::env(KSD_IR_DB) : [stage_db 4_place]}]
read_db $database
read_constraints $sdc_file
set_wire_parasitics
estimate_parasitics -placement

# The kit gives M8 and M9 no resistance; these are its extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set slice_watts [expr {($slice_macro_mw + $slice_logic_mw) / 1000.0}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ksd_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
    }
}

# Each rail has its own bump array at the bump pitch; a bump feeds the straps under its pad
set_pdnsim_source_settings -bump_dx [expr {int($bump_pitch)}] -bump_dy [expr {int($bump_pitch)}] -bump_size [expr {int($bump_size)}] -bump_interval 1
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set summary [open [report_file ir_summary.txt] w]
puts $summary "database $database"
puts $summary "slice power [format %.1f [expr {$slice_watts * 1000}]] mW each, supply $supply_volts V, bumps every $bump_pitch um with $bump_size um pads"
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type BUMPS -voltage_file [report_file ir_$net.csv] -error_file [report_file ir_$net.err]
    set worst 0.0
    set voltages [open [report_file ir_$net.csv]]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $voltages
    puts $summary [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$worst * 1000}] [expr {100 * $worst / $supply_volts}] $supply_volts]
}
close $summary
puts [read [open [report_file ir_summary.txt]]]
