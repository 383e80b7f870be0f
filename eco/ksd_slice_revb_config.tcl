# Settings of ksd_slice revision B: revision A's, with the revision B constraints and the ECO's threads
source flow/ksd_slice/config.tcl
set sdc_file constraints/ksd_slice_revb.sdc
set threads [expr {[info exists ::env(KSD_THREADS)] ? $::env(KSD_THREADS) : 3}]
