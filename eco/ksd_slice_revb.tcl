# Revision B of ksd_slice on a copy of the routed revision A database: 0_start.odb -> 6_1_eco.odb.
# The slice keeps its pins, and revision A already held it to the revision B budgets. With KSD_ECO_REPAIR=1
# the ECO repairs what the extracted routes break (slew and capacitance, then setup and hold) on data cells
# alone, and eco/detail_route.tcl routes the changed nets; by default it changes no cell.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
source eco/changes.tcl
read_db $::build_dir/0_start.odb
set ::clock_tree_built 1
read_constraints $sdc_file
relax_scan_enable
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Revision A's routes under the revision B budgets, by revision A's own parasitics. The database is
# not extracted here: extraction rewrites the wires, and the GDS of a database written after it lost
# six M2 patches in sign-off's lvs (run revb-slice-4).
foreach corner $corners {
    read_spef -corner $corner $::build_dir/0_start.spef
}
report_corners "revision A, revision B budgets"
report_check_types -max_slew -max_capacitance -violators -corner SS > [report_file eco_before_electrical.txt]

set repair [expr {[info exists ::env(KSD_ECO_REPAIR)] && $::env(KSD_ECO_REPAIR)}]
set released {}
if {$repair} {
    # The clock trees and every register stay as they are. Clock nets are left alone by the repairs; a
    # register or clock cell that a repair resizes gets its master back afterwards. Marking them dont_touch
    # instead stops repair_design at the first register input that it buffers (RSZ-3006).
    set frozen {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set frozen [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set frozen [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }
        }
    }
    puts "ECO: [dict size $frozen] registers, macros and clock cells held"

    set before [eco_snapshot]
    remove_fillers
    global_route -start_incremental

    # Repairs on the extracted routes
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin 0
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin 0
    set_dont_use $dont_use
    report_corners "ECO, repaired"

    set restored 0
    dict for {name master} $frozen {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq $master} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
    puts "ECO: $restored registers or clock cells given their masters back"
    report_corners "ECO, clock cells and registers as before"

    # Only new and resized cells are placed, and only their nets are routed again
    eco_legalize $before
    eco_report_changes $before [report_file eco_changes.txt]
    set released [eco_release_nets $before]
    puts "ECO: [llength $released] nets to route again"
    global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
}

# Nets for the detailed router, none when no cell changed
set stream [open $::build_dir/6_1_eco_nets.txt w]
puts -nonewline $stream [join [lmap name $released {string cat $name \n}] ""]
close $stream
write_db $::build_dir/6_1_eco.odb
