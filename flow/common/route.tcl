# Global and detailed routing, then fill: 5_cts.odb -> 6_route.odb
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 5_cts]
set ::clock_tree_built 1
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Global route, which stops on any overflow
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file [report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners "global route"

# Repair on the global routes; moved cells are routed again
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair_timing.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_corners "global route repaired"
write_guides $::build_dir/route.guide

# Detailed route
set drc_report [report_file route_drc.rpt]
detailed_route -output_drc $drc_report -output_maze $::build_dir/maze.log -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $stream
}
puts "Router DRC markers: $markers"
write_db $::build_dir/6_route_unfilled.odb

# Fill every gap in the rows, then the supplies of every new cell
filler_placement $fill_cells
check_placement
check_supply_pins
write_db [stage_db 6_route]
