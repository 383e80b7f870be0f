# Global and detailed routing of the top, then fill: 5_cts.odb -> 6_2_route_detail.odb, in three sessions
# (KSD_ROUTE_STEP): repairs on FastRoute's routes, FastRoute again with its congestion rounds for the
# guides, and the detailed router on them. The ECO stage (eco.tcl) then repairs on the detailed routes.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
set step $::env(KSD_ROUTE_STEP)
read_db [stage_db [dict get {repair 5_cts guides 6_1_route_repair detail 6_1_route_repair} $step]]
set ::clock_tree_built 1
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# The global router blocks every layer over a BLOCK master, M7 included, although the slice's abstract
# holds nothing above M6. M7 then carried 0.03% of the top's wire, the short arm's vertical nets
# crowded its strips and channels, and the capacity lost where a slice covers half a routing cell
# showed as about 217,000 overflows on M3 (run top-route-6). Typed CORE, the slice blocks only what
# its obstructions cover. The router builds its grid on its first call, and the slice is a BLOCK again
# right after it.
proc route_globally {args} {
    set slice [[ord::get_db] findMaster ksd_slice]
    $slice setType CORE
    set failed [catch {global_route {*}$args} message]
    $slice setType BLOCK
    if {$failed} { error $message }
}

# The guides come from a session of their own with routing copies of the slices (routing_copies.tcl).
source $::env(KSD_FLOW)/ksd_top/routing_copies.tcl

proc report_ends {tag} {
    report_checks -path_delay max -group_path_count 10 -format end -corner SS > [report_file route_${tag}_setup_ends.txt]
    report_checks -path_delay min -group_path_count 10 -format end -corner FF > [report_file route_${tag}_hold_ends.txt]
}

if {$step eq "repair"} {
    route_globally -allow_congestion -congestion_iterations 0 -verbose \
        -congestion_report_file [report_file congestion_fastroute.rpt]
    estimate_parasitics -global_routing
    report_corners "global route (FastRoute)"
    report_ends fastroute

    repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $repeater_wire_length
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $dont_use
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    check_placement -verbose
    estimate_parasitics -global_routing
    report_corners "global route repaired (FastRoute)"
    report_ends repaired
    report_checks -path_delay max -group_path_count 20 -corner SS -fields {slew cap fanout} -digits 1 > [report_file route_setup_paths.txt]
    report_checks -path_delay min -group_path_count 20 -corner FF -fields {slew cap fanout} -digits 1 > [report_file route_hold_paths.txt]
    write_db [stage_db 6_1_route_repair]
} elseif {$step eq "guides"} {
    # The copies carry no timing, and the timer crashed on them when the congestion rounds asked it
    # for the slack of critical nets, so these rounds are not timing-driven.
    use_routing_copies
    global_route -allow_congestion -verbose -critical_nets_percentage 0 \
        -congestion_report_file [report_file congestion_detail.rpt]
    write_guides $::build_dir/route.guide
} else {
    foreach net [[ord::get_db_block] getNets] { $net clearGuides }
    read_guides $::build_dir/route.guide
    # Passes 0 to 2 took about 25, 23 and 5 minutes on 12 threads and left 7,953, 645 and 353 markers
    # (run top-route-3). The router stops after its pass 19 at the latest; what it leaves then stands in
    # the route's report.
    set detail_route_passes 19
    set detail_route_output 6_2_route_detail
    source $::env(KSD_FLOW)/common/detail_route.tcl
}
