# ksd_slice revision B constraints, shared by the ECO and both sign-off modes (ps, fF)
source /opt/signoff/sdc.tcl

# clk
if {![info exists clock_period]} { set clock_period 943 }
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical Liberty view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, as a share of the period counted from the mean clock arrival at the registers.
# Every slice input and output is registered inside the slice. Digits and credit pass the top
# through one port buffer or AND gate in the inner strip, which we count as 40 ps at SS with its
# wire, on top of the top's revision B port budget (digit output 55%, credit input 45%). Fill,
# configuration and reset come from the top's last register stage in the outer strip, which keeps
# half the period for its clock-to-output and the strip route, as at the top's revision B fill pins.
# Status goes to a top register (50%) and scan to the top's chains (40%). Revision A held the slice
# to these same budgets, so they leave the slice's paths as they were.
set top_gate 40
set outside [at_mean_arrival clk]

# Fill and configuration
set fill_inputs [get_ports {fill_valid fill_data[*] cfg_*}]
set_input_delay {*}$outside -max [expr {0.50 * $clock_period}] $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# Reset
set_input_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Credit, north and east copies
set credit_inputs [get_ports {credit_n credit_e}]
set_input_delay {*}$outside -max [expr {0.45 * $clock_period + $top_gate}] $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs

# Digits, north and east copies
set digit_outputs [get_ports {digit_n_* digit_e_*}]
set_output_delay {*}$outside -max [expr {0.55 * $clock_period + $top_gate}] $digit_outputs
set_output_delay {*}$outside -min 0 $digit_outputs

# Status
set status_outputs [get_ports status_*]
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan, timed in both modes
set scan_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $clock_period}] $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max [expr {0.40 * $clock_period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
