# ksd_slice revision B, scan shift at 100 MHz
set clock_period 10000
source constraints/ksd_slice_revb.sdc

# Every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
