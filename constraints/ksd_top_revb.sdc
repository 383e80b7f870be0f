# ksd_top revision B constraints shared by the ECO and both sign-off modes (ps, fF). The ECO reads this
# file alone, with scan_en and test_mode free; the mode files set ::ksd_mode and the case analysis.

if {![info exists ::ksd_mode]} { set ::ksd_mode func }
source /opt/signoff/sdc.tcl

# Clocks
if {$::ksd_mode eq "shift"} {
    set core_period 10000
    set axi_period 10000
} else {
    set core_period 943
    set axi_period 1886
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip may deliver the two clock pins up to 20 ps apart (Interface of ksd_top, Clocks), so paths between
# the domains get that skew on top of the ordinary uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 48
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 28
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 48
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 28

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Fill. The scratchpad port of the next chip floorplan leaves the fill inputs half the period.
set fill_inputs [get_ports {fill_valid fill_last fill_data[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Digits and credit. The array's retimed input stage takes 55% of the period outside.
set digit_outputs [get_ports {digit_valid[*] digit_last[*] digit_count[*] digit_data[*]}]
set_output_delay {*}$core -max [expr {0.55 * $core_period}] $digit_outputs
set_output_delay {*}$core -min 0 $digit_outputs
# A beat always carries an even count, so each slice ties bit 0 of its count low (its Liberty has no arc
# to that pin). Stating the constant keeps the digit_count[4s] ports from reading as unconstrained.
set_case_analysis 0 [get_pins {gen_slice*/digit_*_count[0]}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {credit_return[*]}]
set_input_delay {*}$core -min 0 [get_ports {credit_return[*]}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                           s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                            s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Test. scan_en and test_mode come straight from the tester and settle long before the next shift
# edge, so they get the whole period for their trees across the die.
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets. Both are asserted asynchronously, and their bounds below run from pin to pin, so their input
# delays count from the clock edge at the pin rather than from the registers' mean arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]

# rst_n is asserted asynchronously: it clears the synchronizer and feeds every synchronous reset directly in
# test mode, bounded to one core period of the mode instead of being timed against clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# It also forces fill_ready and digit_valid low after their port registers, from the corner to the far end
# of the long arm. That drop must reach the pins within one core period, and the bound counts each port's
# output delay (fill_ready 40%, digit_valid 55%).
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports fill_ready] [expr {1.40 * $core_period}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {digit_valid[*]}] [expr {1.55 * $core_period}]
# An asynchronous assertion has no clock edge for a hold check to refer to
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n enters its synchronizer as data, bounded to half an AXI period.
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] [expr {0.50 * $axi_period}]
# It also forces the AXI readies and valids low after their port registers, which must reach the pins
# within one AXI period, output delay included.
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}] [expr {1.50 * $axi_period}]
# Asynchronous too, so no hold check
set_false_path -hold -from [get_ports axi_rst_n]
