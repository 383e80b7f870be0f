# Abstract of the routed block for the level above, with its supply pins
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 6_final]

set views $::build_dir/views
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$design.lef
