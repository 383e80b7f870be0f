# Timing model of the placed slice at SS for the top, while the slice flow has written no views:
# KSD_SLICE_DB, KSD_MODEL_SDC (the slice's SDC without its driving cell) -> KSD_MODEL_LIB.
# One corner per session, since a model written with several corners loaded gets the slow delays.
source $::env(KSD_FLOW)/common/setup.tcl
read_db $::env(KSD_SLICE_DB)
read_sdc $::env(KSD_MODEL_SDC)
set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name ksd_slice_SS -cell_name ksd_slice $::env(KSD_MODEL_LIB)
