# Placed timing of the top at SS: 4_place.odb, with the slice's timing model when KSD_MODEL_LIB names one
source $::env(KSD_FLOW)/common/setup.tcl
set model $::env(KSD_MODEL_LIB)
if {$model ne "" && ![llength $macro_libs]} { read_liberty $model }
read_db [stage_db 4_place]
read_constraints $sdc_file
set_wire_parasitics
estimate_parasitics -placement

set summary [open [report_file timing_summary.txt] w]
if {$model eq "" && ![llength $macro_libs]} {
    puts $summary "no timing model of ksd_slice: paths into and out of the slices are not timed"
} else {
    puts $summary "slice timing model [concat $macro_libs $model]"
}
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file timing_paths.txt]
check_setup -verbose > [report_file timing_check_setup.txt]
puts [read [open [report_file timing_summary.txt]]]
