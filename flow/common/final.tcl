# Final database, DEF, netlist and parasitics, with the routed figures: 6_route.odb -> 6_final.odb
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db [stage_db 6_route]
set ::clock_tree_built 1
set block [ord::get_db_block]

# Database and DEF first: extraction drops the router's patches
check_supply_pins
write_db [stage_db 6_final]
write_def $::build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::build_dir/6_final.v

# Parasitics from the kit's extraction rules, one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $::build_dir/6_final.spef
}

# Constraints after the parasitics, as sign-off reads them: the port budgets count from the register
# nearest the mean clock arrival, which the SDC picks when it is read
read_constraints $sdc_file
relax_scan_enable

set summary [report_file final_summary.txt]
set stream [open $summary w]
close $stream
sta::redirect_file_begin $summary
report_corners "routed"

# Utilization (cells, taps and macros over the core) and the share of SLVT cells
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "utilization: %.1f%% of %.0f um2" [expr {100.0 * $area / $core_area}] $core_area]
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Clock arrival at the registers, and the spread of the port registers about the mean at each corner
lassign [::clock_arrival::measure clk] name arrivals means
set scan_ports [concat $scan_enable $scan_inputs $scan_outputs]
set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach port $scan_ports {
    set inputs [lsearch -all -inline -not -exact $inputs $port]
    set outputs [lsearch -all -inline -not -exact $outputs $port]
}
# Registers reached from a port through logic alone, forward from inputs or back from outputs
proc port_registers {ports direction} {
    set found {}
    set visited {}
    set queue [lmap port $ports {[[ord::get_db_block] findBTerm $port] getNet}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == ($direction eq "forward")} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]]} {
                dict set found [$inst getName] 1
            } elseif {![$master isBlock]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == ($direction eq "forward") && [$other getNet] ne "NULL" && ![$other isClocked]} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}
set port_pins {}
foreach name [concat [port_registers $inputs forward] [port_registers $outputs backward]] {
    set clock_pin [sta::find_pin $name/CLK]
    if {[dict exists $arrivals $clock_pin]} { dict set port_pins $clock_pin 1 }
}
dict for {corner mean} $means {
    set all {}
    set ports {}
    dict for {pin times} $arrivals {
        set time [sta::time_sta_ui [dict get $times $corner]]
        lappend all $time
        if {[dict exists $port_pins $pin]} { lappend ports [expr {$time - [sta::time_sta_ui $mean]}] }
    }
    puts [format "clock at %s: mean insertion %.1f ps, registers %.1f to %.1f ps, %d port registers %.1f to %.1f ps about the mean" \
        $corner [sta::time_sta_ui $mean] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
}
sta::redirect_file_end
puts [exec cat $summary]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file final_paths.txt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file final_hold_paths.txt]
