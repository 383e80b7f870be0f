# Timing model of the routed block at one corner (KSD_CORNER), alone in its session so that no
# other corner's delays leak into it, from an SDC without a driving cell (KSD_VIEW_SDC)
set corners [list $::env(KSD_CORNER)]
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 6_final]
set ::clock_tree_built 1
read_constraints $::env(KSD_VIEW_SDC)
read_spef $::build_dir/6_final.spef
report_corners "view"

set views $::build_dir/views
file mkdir $views
write_timing_model -library_name ${design}_$::env(KSD_CORNER) -cell_name $design $views/${design}_$::env(KSD_CORNER).lib
