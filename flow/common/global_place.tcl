# Global placement and scan chains: 3_pdn.odb -> 4_1_global_place.odb
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 3_pdn]
read_constraints $sdc_file
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
check_constraints {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}

# Cells first, then pins next to their cells, then timing-driven placement with the pins fixed
global_placement -skip_io -density $place_density
source $pin_script
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -timing_driven -density $place_density

# Scan chains by location, whose new paths must be constrained as well
source $::env(KSD_FLOW)/common/scan_stitch.tcl
check_constraints
check_supply_pins

estimate_parasitics -placement
report_slack "global placement"
write_db [stage_db 4_1_global_place]
