# Placement of the top logic around the fixed slices: 3_pdn.odb -> 4_place.odb
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 3_pdn]
read_constraints $sdc_file
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Paths into and out of a slice are timed only once its timing model is read
set slice_timed [llength $macro_libs]
if {$slice_timed} {
    check_constraints {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
} else {
    puts "NOTE: no timing model of ksd_slice; paths into and out of the slices are not timed"
}

# A buffer on every port, placed in the strips by its pin
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The top's own chains by location
source $::env(KSD_FLOW)/common/scan_stitch.tcl
check_supply_pins

estimate_parasitics -placement
report_slack "global placement"
repair_design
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
