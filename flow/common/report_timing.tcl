# Timing at SS of a placed database (KSD_REPORT_DB): worst paths overall, out of and into
# each macro, and into each group of registers named in the level's report_groups
source $::env(KSD_FLOW)/common/setup.tcl
read_db $::env(KSD_REPORT_DB)
read_constraints $sdc_file
set_wire_parasitics
estimate_parasitics -placement
set name [file rootname [file tail $::env(KSD_REPORT_DB)]]
set report [report_file ${name}_timing.txt]

proc section {title arguments} {
    puts "\n==== $title"
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 {*}$arguments
}

set stream [open $report w]
close $stream
sta::redirect_file_begin $report
report_tns
report_wns
section "worst paths" {-group_path_count 5 -endpoint_path_count 1 -format end}
section "worst path" {}
foreach macro $macros {
    set cells [get_cells -hierarchical -filter "ref_name == $macro"]
    section "$macro read into registers" [list -from $cells]
    section "registers into $macro inputs" [list -to [get_pins -of_objects $cells -filter "direction == input"]]
}
# Functional paths only: scan_en is timed at the functional period in the flow and would hide them
foreach {group pattern} $report_groups {
    section "registers into $group" [list -from [all_registers] -to [get_cells -hierarchical $pattern]]
}
sta::redirect_file_end
puts "Timing report: $report"
