# ksd_slice revision B, functional mode
source constraints/ksd_slice_revb.sdc

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
