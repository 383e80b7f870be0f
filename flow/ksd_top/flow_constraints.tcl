# test_mode is free in the flow, so rst_n also reaches every synchronous reset through the synchronizer
# bypass, a path that exists only in shift. It gets the shift period, as the shift mode gives it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins] [expr {10 * $::clock_period_ps}]

# scan_en also reaches the axi_clk registers. The hold multiplier of relax_scan_enable counts from the
# launching clk, which put the hold check on a late axi_clk edge; here it counts in axi_clk periods.
set_multicycle_path -hold -end 9 -from [get_ports $::scan_enable] -to [get_clocks axi_clk]
