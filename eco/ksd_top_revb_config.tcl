# Settings of ksd_top revision B: revision A's, with the revision B constraints and fill pin place
source flow/ksd_top/config.tcl
set sdc_file constraints/ksd_top_revb.sdc

# The scratchpad port of the next chip floorplan shifts the fill pins toward the corner
set fill_pin_shift -200.0
