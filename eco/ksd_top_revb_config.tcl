# Settings of ksd_top revision B: revision A's, with the revision B constraints and fill pin place
source flow/ksd_top/config.tcl
set sdc_file constraints/ksd_top_revb.sdc

# The scratchpad port of the next chip floorplan shifts the fill pins toward the corner
set fill_pin_shift -200.0

# Buffer at each moved fill pin, placed this far inside the south edge and then legalized
set revb_pin_buffer BUFx6f_ASAP7_75t_R
set revb_pin_buffer_depth 2.0

# A buffer of revision A's chain from a moved pin goes when it stands this far (um) off the way
set revb_detour 20.0

# Route of the changed nets (flow/ksd_top/eco.tcl): this many tracks of each clock layer are kept free
# beside the held clock wires, so that the clock trees keep revision A's latency (clock_keep_out); the
# global route counts every held wire as a blockage (eco_guides_hold_wires) and gives this percentage
# of the nets, the least slack first, resistance-aware layers (eco_guides_critical_nets). One track
# was not enough: on run revb-top-14 the new fill nets ran beside clkfeed_0_clock for 305 um within
# 0.2 um (four M4 tracks; revision A: 3.5 um), and the clock came out up to 13.4 ps late
set clock_keep_out_tracks 4
set eco_guides_hold_wires 1
set eco_guides_critical_nets 30
