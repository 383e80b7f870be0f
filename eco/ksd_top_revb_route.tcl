# Detailed routes of the nets that revision B changed at the top, then fill: 6_1_eco_global.odb -> 6_route.odb.
# The router takes the guides of the ECO's global routes; every other net keeps its revision A wires.
# It has no option that limits it to named nets, and in the timing ECO's trial on run top-route-4 it
# did not converge on 4,430 changed nets (runs/top_eco.rst), so its passes are bounded here.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db $::build_dir/6_1_eco_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $::build_dir/6_1_eco.guide

set detail_route_passes 9
set detail_route_output 6_route
source $::env(KSD_FLOW)/common/detail_route.tcl
