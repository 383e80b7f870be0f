# Flat timing of ksd_top in one mode and corner, settings from FLAT_* (checks/flat_timing/flat.py)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set clocks $::env(FLAT_CLOCKS)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeregfile_64x64}
file mkdir $out

set summary [open $out/summary.txt w]
proc record {key args} {
    puts $::summary "$key [join $args { }]"
    flush $::summary
}
record mode $mode
record corner $corner
record clocks $clocks

# Inputs
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
set top_spef $::env(FLAT_TOP_SPEF)
set inputs [concat $libraries $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]
if {$top_spef ne ""} { lappend inputs $top_spef }
set missing 0
foreach file $inputs {
    if {![file readable $file]} {
        record missing $file
        incr missing
    }
}
if {$missing} {
    close $summary
    exit 1
}
record top_netlist $::env(FLAT_TOP_NETLIST)
record top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]
record slice_netlist $::env(FLAT_SLICE_NETLIST)
record slice_spef $::env(FLAT_SLICE_SPEF)
record sdc $::env(FLAT_SDC)

foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ksd_top

# Parasitics: the top's own, then the slice's at every slice instance
set slices [lsort [lmap cell [get_cells -filter "ref_name == ksd_slice" *] {get_full_name $cell}]]
record slice_instances [llength $slices]
if {[info exists ::env(FLAT_SLICE_PATHS)] && $::env(FLAT_SLICE_PATHS) ne ""} {
    set spef_paths $::env(FLAT_SLICE_PATHS)
} else {
    set spef_paths $slices
}
if {$top_spef ne ""} { read_spef $top_spef }
foreach path $spef_paths {
    set instance [sta::find_instance $path]
    if {$instance eq "NULL" || $instance eq "" || [get_property $instance ref_name] ne "ksd_slice"} {
        record missing_instance $path
        continue
    }
    read_spef -path $path $::env(FLAT_SLICE_SPEF)
    record slice_spef_read $path
}
foreach slice $slices {
    if {$slice ni $spef_paths} { record slice_without_spef $slice }
}
foreach path [lsort -unique $spef_paths] {
    if {[llength [lsearch -all -exact $spef_paths $path]] > 1} { record duplicate_spef_path $path }
}
if {[lsort $spef_paths] ne $slices} {
    close $summary
    exit 1
}

# Names inside a slice
namespace eval ::flat {}
proc ::flat::in_slice {name} {
    foreach slice $::slices {
        if {[string first "$slice/" $name] == 0} { return 1 }
    }
    return 0
}

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out/annotation.txt w]
puts $report $annotation
close $report

# Drivers whose net reaches a load and lacks parasitics in whole or in part, by level. A driver with
# no load (a tree's dummy load, an unused output) needs none.
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin [string map {\\ {}} $name]]
    if {$pin eq "NULL" || $pin eq ""} { set pin [sta::find_pin $name] }
    if {$pin ne "NULL" && $pin ne ""} {
        set net [$pin net]
        if {$net eq "NULL" || $net eq "" || ![llength [sta::net_load_pins $net]]} continue
    }
    set level [expr {[::flat::in_slice [string map {\\ {}} $name]] ? "slice" : "top"}]
    dict incr unannotated $level
}
foreach level {top slice} {
    record unannotated_${level}_drivers [expr {[dict exists $unannotated $level] ? [dict get $unannotated $level] : 0}]
}

# Port delays count from the mean clock arrival at the top's own registers, as in the top's sign-off,
# where the slices are macros and their registers are not seen. The SDC sources the shared procedures
# again each time it is read, so the filter is put back after every source of that file.
proc ::flat::after_source {command code result operation} {
    if {![string match */signoff/sdc.tcl [lindex $command end]]} return
    catch {rename ::clock_arrival::all_latencies {}}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [all_latencies [concat $skip $::macros]] {
            dict for {pin corners} $pins {
                if {![::flat::in_slice [get_full_name [$pin instance]]]} { dict set found $clock $pin $corners }
            }
        }
        return $found
    }
}
trace add execution source leave ::flat::after_source

# Constraints of the mode
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
source $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} { record not_propagated [get_name $clock] }
    }
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
    record reference $name
}

# The macros have a typical Liberty view only, so they get twice the derate of the cells
set macro_cells [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave every
# gated register unclocked in shift. Hold the scan flops' SE at 1 instead and leave the gates' SE free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    record scan_enables_held [llength $scan_flops]
}

# Slack
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc record_slack {prefix} {
    record ${prefix}setup_wns_ps [ps [sta::worst_slack_cmd max]]
    record ${prefix}setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
    record ${prefix}hold_wns_ps [ps [sta::worst_slack_cmd min]]
    record ${prefix}hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
}
record_slack ""

# Constraint checks, with flags no_input_delay no_output_delay multiple_clock no_clock
# unconstrained_endpoints loops generated_clocks. Each error is its message and then its objects.
set report [open $out/check_timing.txt w]
set counts {unconstrained_endpoints 0 unclocked 0}
foreach error [sta::check_timing_cmd 1 1 0 1 1 1 0] {
    set message [lindex $error 0]
    set objects [lrange $error 1 end]
    puts $report $message
    foreach object $objects { puts $report "  $object" }
    if {[string match *unconstrained* $message]} {
        dict incr counts unconstrained_endpoints [llength $objects]
    } elseif {[string match *unclocked* $message]} {
        dict incr counts unclocked [llength $objects]
    } else {
        record constraint_warning [llength $objects] $message
    }
}
close $report
dict for {key count} $counts { record $key $count }

# Worst paths over every group
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $out/${name}_ends.txt
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/${name}_paths.txt
}

# Registers reached from ports through logic alone. Clock, reset, scan and test ports are left out:
# the resets reach every register through the test-mode bypass, and scan reaches only chain ends.
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set logic_roles {wire combinational}
proc reached_registers {pins direction} {
    set found {}
    set visited {}
    set queue {}
    foreach pin $pins { lappend queue [lindex [$pin vertices] 0] }
    while {[llength $queue]} {
        set queue [lassign $queue vertex]
        if {[dict exists $visited $vertex]} continue
        dict set visited $vertex 1
        set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni $::logic_roles} continue
            set next [expr {$direction eq "forward" ? [$edge to_pin] : [$edge from_pin]}]
            set instance [$next instance]
            if {$instance ne "NULL" && $instance ne ""} {
                set name [get_full_name $instance]
                if {[dict exists $::registers $name]} {
                    dict set found $name 1
                    continue
                }
            }
            lappend queue [lindex [$next vertices] end]
        }
        $edges finish
    }
    return [dict keys $found]
}

# Clock arrival and slew at every register and macro clock pin: {clock {pin {instance cell ps slew}}}
proc arrivals {} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set instance [$pin instance]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
            dict set found $clock [get_full_name $pin] [list [get_full_name $instance] [get_property $instance ref_name] \
                [expr {[lindex $corners 1] * 1e12}] [get_property $pin slew_max]]
        }
    }
    return $found
}

proc spread {times} {
    if {![llength $times]} { return {0 - - -} }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] \
        [format %.1f [tcl::mathfunc::max {*}$times]]]
}

# Worst setup slack over ports, and where
proc worst_port {ports} {
    set worst 1e30
    set where ""
    foreach port $ports {
        set slack [get_property [sta::find_pin [get_full_name $port]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
            set where [get_full_name $port]
        }
    }
    return [list [format %.1f $worst] $where]
}

if {$mode eq "func"} {
    set excluded {clk axi_clk rst_n axi_rst_n scan_en test_mode}
    set input_pins {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $excluded || [string match scan_in* $name]} continue
        lappend input_pins [sta::find_pin $name]
    }
    set output_pins {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[string match scan_out* $name]} continue
        lappend output_pins [sta::find_pin $name]
    }
    set port_registers {}
    foreach name [concat [reached_registers $input_pins forward] [reached_registers $output_pins backward]] {
        dict set port_registers $name 1
    }

    # Groups by clock and place
    set arrivals [arrivals]
    set groups {}
    set clock_of {}
    set slews {}
    foreach clock {clk axi_clk} {
        if {![dict exists $arrivals $clock]} {
            record no_arrivals $clock
            continue
        }
        dict for {pin entry} [dict get $arrivals $clock] {
            lassign $entry name cell time slew
            lappend slews [list $slew $pin]
            if {$cell in $macros} {
                dict lappend groups $clock,macro $time
                continue
            }
            dict set clock_of $name [list $clock $time]
            dict lappend groups $clock,all $time
            if {[::flat::in_slice $name]} {
                dict lappend groups $clock,slice $time
                if {[dict exists $port_registers $name]} { dict lappend groups $clock,slice_port $time }
            } else {
                dict lappend groups $clock,top $time
                if {[dict exists $port_registers $name]} { dict lappend groups $clock,top_port $time }
            }
        }
    }
    foreach group {clk,all clk,top clk,top_port clk,slice clk,slice_port clk,macro axi_clk,all axi_clk,top_port axi_clk,macro} {
        set times [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
        record arrival_ps [string map {, " "} $group] {*}[spread $times]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
        record clock_pin_slew_ps [format %.1f [lindex $entry 0]] [lindex $entry 1]
    }

    # Registers of the top that exchange data between clk and axi_clk: the axi_clk registers whose
    # input or output cone reaches a clk register, and those clk registers
    set clk_side {}
    set axi_side {}
    dict for {name entry} $clock_of {
        lassign $entry clock time
        if {$clock ne "axi_clk" || [::flat::in_slice $name]} continue
        set outputs {}
        set inputs {}
        foreach pin [get_pins -of_objects [sta::find_instance $name]] {
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } elseif {![get_property $pin is_clock]} {
                lappend inputs $pin
            }
        }
        foreach other [concat [reached_registers $outputs forward] [reached_registers $inputs backward]] {
            if {![dict exists $clock_of $other] || [::flat::in_slice $other]} continue
            lassign [dict get $clock_of $other] other_clock other_time
            if {$other_clock ne "clk"} continue
            dict set clk_side $other $other_time
            dict set axi_side $name $time
        }
    }
    record crossing_ps clk {*}[spread [dict values $clk_side]]
    record crossing_ps axi_clk {*}[spread [dict values $axi_side]]

    # Margins at the ports whose budgets revision B tightens, under both budgets
    set period [get_property [get_clocks clk] period]
    set fill_inputs [get_ports {fill_valid fill_last fill_data[*]}]
    set digit_outputs [get_ports {digit_valid[*] digit_last[*] digit_count[*] digit_data[*]}]
    record revision_a_fill_ps {*}[worst_port $fill_inputs]
    record revision_a_digit_ps {*}[worst_port $digit_outputs]

    # The same reference pin as the SDC's, since OpenSTA can't replace a delay with another reference
    set core {-clock clk}
    foreach key [array names ::clock_arrival::chosen clk,*] {
        set core [list -clock clk -reference_pin $::clock_arrival::chosen($key)]
    }
    set_input_delay {*}$core -max [expr {0.50 * $period}] $fill_inputs
    set_output_delay {*}$core -max [expr {0.55 * $period}] $digit_outputs

    # The SDC bounds the reset drop at fill_ready and digit_valid to one period plus the output delay,
    # so the bound at digit_valid moves with the later output delay
    set reset [get_ports rst_n]
    unset_path_exceptions -from $reset -to [get_ports {fill_ready digit_valid[*]}]
    set_max_delay -ignore_clock_latency -from $reset -to [get_ports fill_ready] [expr {1.40 * $period}]
    set_max_delay -ignore_clock_latency -from $reset -to [get_ports {digit_valid[*]}] [expr {1.55 * $period}]

    record revision_b_fill_ps {*}[worst_port $fill_inputs]
    record revision_b_digit_ps {*}[worst_port $digit_outputs]
    record_slack revision_b_
    report_checks -path_delay max -to $digit_outputs -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/revision_b_digit_paths.txt
    report_checks -path_delay max -from $fill_inputs -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/revision_b_fill_paths.txt
}

record complete 1
close $summary
