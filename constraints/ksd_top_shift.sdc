# ksd_top, scan shift at 100 MHz
set ::ksd_mode shift

# test_mode bypasses the core reset synchronizer, not the two on axi_clk
set_case_analysis 1 [get_ports test_mode]
# Shift enable on, every clock gate open
set_case_analysis 1 [get_ports scan_en]

source constraints/ksd_top.sdc
