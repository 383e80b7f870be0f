# Repair and detailed placement: 4_1_global_place.odb -> 4_place.odb
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 4_1_global_place]
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
report_slack "global placement"

# Port buffers, electrical repair, then setup repair at SS
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints
check_supply_pins

estimate_parasitics -placement
report_slack "placed"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file place_paths.txt]
report_tns > [report_file place_slack.txt]
report_wns >> [report_file place_slack.txt]
report_design_area >> [report_file place_slack.txt]
write_db [stage_db 4_place]
