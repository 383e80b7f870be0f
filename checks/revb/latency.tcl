# Clock latency at every register, macro and slice clock pin of a routed database, at SS and FF, from
# its own wires: KSD_DB, KSD_SDC -> KSD_OUT (pin, clock, corner, ps). Settings from KSD_CONFIG.
set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
read_db $::env(KSD_DB)
set ::clock_tree_built 1
read_constraints $::env(KSD_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(KSD_OUT)].spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

set stream [open $::env(KSD_OUT) w]
set count 0
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin times} $pins {
        dict for {corner time} $times {
            puts $stream [format "%s\t%s\t%s\t%.3f" [get_full_name $pin] $clock $corner [sta::time_sta_ui $time]]
            incr count
        }
    }
}
close $stream
file delete $spef
puts "latency: $count pin and corner figures in $::env(KSD_OUT)"
