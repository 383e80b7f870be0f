# Pin sides of the slice, used by the floorplan and again once the cells are placed.
# Digits and credit leave twice: north for the long arm, east for the short arm. Everything
# from the top's outer strip enters on the south edge, west half.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

set north_pins [get_ports {digit_n_* credit_n}]
set east_pins [get_ports {digit_e_* credit_e}]
set south_pins [get_ports {clk rst_n fill_* cfg_* scan_* status_*}]

set_io_pin_constraint -pin_names $north_pins -region top:[expr {0.25 * $width}]-[expr {$width - 2}]
set_io_pin_constraint -pin_names $east_pins -region right:2-[expr {$height - 2}]
set_io_pin_constraint -pin_names $south_pins -region bottom:2-[expr {0.5 * $width}]
