name,figure,value
ksd_slice,bench_fill_residues_per_cycle,48.03
ksd_slice,bench_stream_residues_per_cycle,64
ksd_slice,cell_area_um2,3228.27
ksd_slice,core_area_um2,20702.3
ksd_slice,die_area_um2,21420
ksd_slice,excepted_endpoints,0
ksd_slice,exceptions,2
ksd_slice,hold_slack_ns,0.008338
ksd_slice,period_ns,0.943
ksd_slice,power_mw,136.981
ksd_slice,setup_slack_ns,0.016388
ksd_slice,synth_cells,17080
ksd_slice,timed_endpoints,17428
ksd_slice,wire_length_um,276732
ksd_slice_revb,bench_fill_residues_per_cycle,48.03
ksd_slice_revb,bench_stream_residues_per_cycle,64
ksd_slice_revb,cell_area_um2,3228.27
ksd_slice_revb,core_area_um2,20702.3
ksd_slice_revb,die_area_um2,21420
ksd_slice_revb,excepted_endpoints,0
ksd_slice_revb,exceptions,2
ksd_slice_revb,hold_slack_ns,0.008338
ksd_slice_revb,period_ns,0.943
ksd_slice_revb,power_mw,136.981
ksd_slice_revb,setup_slack_ns,0.016388
ksd_slice_revb,synth_cells,17080
ksd_slice_revb,timed_endpoints,17428
ksd_slice_revb,wire_length_um,276732
ksd_top,bench_fill_residues_per_cycle,48.03
ksd_top,bench_stream_residues_per_cycle,64
ksd_top,cell_area_um2,4840.4
ksd_top,core_area_um2,682098
ksd_top,die_area_um2,682708
ksd_top,excepted_endpoints,280
ksd_top,exceptions,11
ksd_top,hold_slack_ns,0.002859
ksd_top,max_delays_ns,49.0922
ksd_top,period_ns,0.943
ksd_top,power_mw,1121.78
ksd_top,setup_slack_ns,0.003669
ksd_top,synth_cells,14620
ksd_top,timed_endpoints,35943
ksd_top,wire_length_um,934750
