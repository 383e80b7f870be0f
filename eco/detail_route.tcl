# Detailed routes of the nets that an ECO released, then fill: 6_1_eco.odb -> 6_route.odb, in a session
# of its own, since the router's memory comes on top of the ECO session's timing data. The database
# holds the global routes of the released nets as guides; every other net keeps its revision A wires.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db $::build_dir/6_1_eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Guides for the released nets alone. Note that the router's guide preparation on a routed database
# took more than 10 GB at the slice even so, before it routed anything (runs/revb_slice.rst).
set stream [open $::build_dir/6_1_eco_nets.txt]
set released {}
foreach name [split [string trim [read $stream]] \n] { dict set released $name 1 }
close $stream
puts "ECO: [dict size $released] nets to route again"
foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $released [$net getName]]} { $net clearGuides }
}

# The router has no option that limits it to named nets. In the timing ECO's trial on run top-route-4
# it did not converge on 4,430 changed nets (runs/top_eco.rst), so a level may bound its passes.
if {[info exists ::env(KSD_ROUTE_PASSES)]} { set detail_route_passes $::env(KSD_ROUTE_PASSES) }
set detail_route_output 6_route
source $::env(KSD_FLOW)/common/detail_route.tcl
