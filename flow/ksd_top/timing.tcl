# Placed timing of the top at SS in one mode (KSD_MODE): 4_place.odb, with the slice's timing model when
# KSD_MODEL_LIB names one. "flow" is the flow's own SDC with scan_en and test_mode free, with the
# shift-only relaxations that placement adds; "func" and "shift" are the sign-off modes, each from its
# own SDC with its case analysis.
source $::env(KSD_FLOW)/common/setup.tcl
set mode $::env(KSD_MODE)
set model $::env(KSD_MODEL_LIB)
if {$model ne "" && ![llength $macro_libs]} { read_liberty $model }
read_db [stage_db 4_place]
switch $mode {
    flow {
        read_constraints $sdc_file
        set_multicycle_path -setup 10 -from [get_ports $scan_enable]
        set_multicycle_path -hold -end 9 -from [get_ports $scan_enable]
        set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins] [expr {10 * $clock_period_ps}]
    }
    func { read_constraints constraints/ksd_top_func.sdc }
    shift {
        read_constraints constraints/ksd_top_shift.sdc

        # OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which leaves every
        # gated register unclocked. Hold the scan flops' SE at 1 instead and leave the gates' SE free.
        unset_case_analysis [get_ports $scan_enable]
        set scan_enables {}
        foreach cell [get_cells *] {
            if {[string match SDF* [get_property $cell ref_name]] && ![string match scan_*_stage_* [get_full_name $cell]]} {
                lappend scan_enables [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
            }
        }
        set_case_analysis 1 $scan_enables
    }
    default { stop "unknown mode $mode" }
}
set_wire_parasitics
estimate_parasitics -placement

set summary [open [report_file timing_${mode}_summary.txt] w]
if {$model eq "" && ![llength $macro_libs]} {
    puts $summary "$mode: no timing model of ksd_slice, paths into and out of the slices are not timed"
} else {
    puts $summary "$mode: slice timing model [concat $macro_libs $model]"
}
puts $summary [format "$mode: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file timing_${mode}_paths.txt]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 > [report_file timing_${mode}_ends.txt]
check_setup -verbose > [report_file timing_${mode}_check_setup.txt]
puts [read [open [report_file timing_${mode}_summary.txt]]]
