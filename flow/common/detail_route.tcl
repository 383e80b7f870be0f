# Detailed route after the global routes, then fill: the end of the top's route stage.
# The slice's route stage holds the same steps inline. A stage may name the router's last pass
# (detail_route_passes, counted from 0); what is left then stands in the marker count. The stage names
# the database that it writes in detail_route_output.
set drc_report [report_file route_drc.rpt]
set passes [expr {[info exists detail_route_passes] ? [list -droute_end_iter $detail_route_passes] : {}}]
detailed_route -output_drc $drc_report -output_maze $::build_dir/maze.log -verbose 1 {*}$passes
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $stream
}
puts "Router DRC markers: $markers"
write_db $::build_dir/${detail_route_output}_unfilled.odb

# Fill every gap in the rows, then the supplies of every new cell
filler_placement $fill_cells
check_placement
check_supply_pins
write_db [stage_db $detail_route_output]
