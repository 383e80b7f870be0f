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
