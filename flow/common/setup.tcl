# Shared start of every OpenROAD stage: settings, views and procedures
source $::env(KSD_CONFIG)
set_thread_count $threads

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform/liberty_suppressions.tcl

# Liberty at SS alone, or at each corner that the stage names in corners before sourcing this
# file. The macros have a typical view only, which serves every corner.
if {![info exists corners]} { set corners {} }
if {[llength $corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        set corner_macro_libs [expr {[llength [info procs macro_libs_at]] ? [macro_libs_at $corner] : $macro_libs}]
        foreach lib [concat [cell_libs $corner] $corner_macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $libs_ss $macro_libs] {
        read_liberty $lib
    }
}

proc stage_db {name} {
    return $::build_dir/$name.odb
}

proc report_file {name} {
    file mkdir $::build_dir/reports
    return $::build_dir/reports/$name
}

# Stops the stage with a message, after the checks that found it have printed
proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

# Reads the SDC with every get_* command watched: a pattern that matches nothing stops the stage
proc read_constraints {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched {}
    foreach command $commands {
        rename ::$command ::watched_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options} {
                foreach pattern $patterns {
                    if {[llength [::watched_COMMAND -quiet {*}$options $pattern]] == 0} {
                        lappend ::unmatched "COMMAND $pattern"
                    }
                }
                if {![llength $patterns] && [llength [::watched_COMMAND -quiet {*}$options]] == 0} {
                    lappend ::unmatched "COMMAND $options"
                }
            }
            return [::watched_COMMAND {*}$args]
        }]
    }
    set failed [catch {source $file} message]
    foreach command $commands {
        rename ::$command {}
        rename ::watched_$command ::$command
    }
    if {$failed} { stop "reading $file: $message" }
    foreach line $::unmatched {
        puts "ERROR: $file: '$line' matches nothing"
    }
    if {[llength $::unmatched]} { stop "[llength $::unmatched] patterns in $file match nothing" }
}

# Wire parasitics for placement estimates; clock nets on M5, whose resistance is well below the platform's average
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Scan enable switches only in shift, at a tenth of the functional rate, and sign-off holds it by
# case analysis in each mode. The flow leaves it free so that gated registers stay timed, and gives
# its paths the shift period, so that repair builds no functional-speed tree for it.
proc relax_scan_enable {} {
    set ports [get_ports $::scan_enable]
    set_multicycle_path -setup 10 -from $ports
    set_multicycle_path -hold 9 -from $ports
    if {[info exists ::flow_constraints]} { source $::flow_constraints }
}

# Unconstrained endpoints, unclocked registers, missing port delays and loops stop the stage.
# Before the chains are stitched the open scan inputs count as unconstrained, so leave that out then.
proc check_constraints {{checks {}}} {
    set clean [check_setup -verbose {*}$checks]
    if {!$clean} { stop "check_setup found unconstrained or unclocked logic" }
}

proc report_slack {tag} {
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $tag [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# Setup and hold slack at each loaded corner
proc report_corners {tag} {
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s at %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $tag $corner {*}$figures]
    }
}

# Every supply pin of every instance on a supply net; run after anything adds cells
proc check_supply_pins {} {
    global_connect
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                incr loose
            }
        }
    }
    if {$loose} { stop "$loose supply pins unconnected" }
}
