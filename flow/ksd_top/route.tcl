# Global and detailed routing of the top, then fill: 5_cts.odb -> 6_route.odb, in three sessions
# (KSD_ROUTE_STEP): repair_design, repair_timing, detail.
# FastRoute overflows in the routing cells that straddle the slices' pin edges (tens of thousands, on M3 and
# M5), where the slice blocks half of each cell. The CUGR router leaves a few hundred there, which the
# detailed router resolves. CUGR has no incremental mode, and a second CUGR run in one session counts the
# first one's routes again, so each repair ends its session and the next one routes every net afresh.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
set step $::env(KSD_ROUTE_STEP)
set inputs {repair_design 5_cts repair_timing 6_1_route_repair_design detail 6_2_route_repair_timing}
read_db [stage_db [dict get $inputs $step]]
set ::clock_tree_built 1
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_route -use_cugr -allow_congestion -verbose -congestion_report_file [report_file congestion_$step.rpt]
estimate_parasitics -global_routing
report_corners "global route before $step"
report_checks -path_delay max -group_path_count 10 -format end -corner SS > [report_file route_${step}_setup_ends.txt]
report_checks -path_delay min -group_path_count 10 -format end -corner FF > [report_file route_${step}_hold_ends.txt]

switch $step {
    repair_design {
        repair_design -slew_margin $slew_margin -cap_margin $slew_margin
        detailed_placement
        write_db [stage_db 6_1_route_repair_design]
    }
    repair_timing {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
        unset_dont_use [get_lib_cells $hold_delay_cells]
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
        set_dont_use $dont_use
        detailed_placement
        check_placement -verbose
        write_db [stage_db 6_2_route_repair_timing]
    }
    detail {
        report_checks -path_delay max -group_path_count 20 -corner SS > [report_file route_setup_paths.txt]
        report_checks -path_delay min -group_path_count 20 -corner FF > [report_file route_hold_paths.txt]
        write_guides $::build_dir/route.guide
        source $::env(KSD_FLOW)/common/detail_route.tcl
    }
}
