# ksd_top revision B, functional mode
set ::ksd_mode func

# The reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# Shift enable off, every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

source constraints/ksd_top_revb.sdc
