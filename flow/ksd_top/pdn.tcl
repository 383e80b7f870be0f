# Power grid of ksd_top: 2_floorplan.odb -> 3_pdn.odb
# Rails and M5/M6 straps in the top's rows, M7 over everything, M8/M9 mesh fed at the bumps

source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 2_floorplan]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top rows and the mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.8 -pitch 12.8 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.8 -pitch 12.8 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts 78 nm apart: pdngen's default spacing breaks the kit's via rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the M7 straps above them
define_pdn_grid -macro -cells ksd_slice -name slice_grid -voltage_domains CORE -halo "$row_halo $row_halo $row_halo $row_halo"
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins
write_db [stage_db 3_pdn]
