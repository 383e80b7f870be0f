name,figure,value
ksd_slice,bench_fill_residues_per_cycle,48.03
ksd_slice,bench_stream_residues_per_cycle,64
ksd_slice,cell_area_um2,3190.56
ksd_slice,core_area_um2,20702.3
ksd_slice,die_area_um2,21420
ksd_slice,excepted_endpoints,0
ksd_slice,exceptions,2
ksd_slice,hold_slack_ns,0.003218
ksd_slice,period_ns,0.943
ksd_slice,power_mw,135.194
ksd_slice,setup_slack_ns,0.007803
ksd_slice,synth_cells,17080
ksd_slice,timed_endpoints,17382
ksd_slice,wire_length_um,275481
