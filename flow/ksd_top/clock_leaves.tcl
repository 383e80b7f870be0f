# Clock leaves: sinks more than clock_leaf_reach from their buffer, and 3 or more of them close together,
# get a buffer of their own at their centre. The tree builder's clusters and its long-wire repair leave
# a few such groups where the channels are full: in run top-route-4 the control registers in the
# channel below slice 5 hung on a wire buffer in the outer strip, 65 to 112 um away, with 562 ps of slew.
# Returns the number of buffers added; each is named by prefix and a count.
set clock_leaf_reach 40.0
set clock_group_span 30.0
proc buffer_far_clock_leaves {prefix} {
    set block [ord::get_db_block]
    set leaf_buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver NULL
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "NULL" || [llength $sinks] < 3} continue
        lassign [$driver getAvgXY] found dx dy
        set far {}
        foreach sink $sinks {
            lassign [$sink getAvgXY] found x y
            set distance [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
            if {$distance > $::clock_leaf_reach} { lappend far [list $sink $x $y] }
        }

        # Groups of far sinks, each within clock_group_span of its first member
        while {[llength $far] >= 3} {
            lassign [lindex $far 0] first fx fy
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry sink x y
                if {(abs($x - $fx) + abs($y - $fy)) / 1000.0 <= $::clock_group_span} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            if {[llength $group] < 3} continue
            set sx 0
            set sy 0
            foreach entry $group {
                set sx [expr {$sx + [lindex $entry 1]}]
                set sy [expr {$sy + [lindex $entry 2]}]
            }
            set cx [ord::dbu_to_microns [expr {$sx / [llength $group]}]]
            set cy [ord::dbu_to_microns [expr {$sy / [llength $group]}]]
            set pins [lmap entry $group {sta::find_pin [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]}]
            incr leaf_buffers
            insert_buffer -buffer_cell $::cts_root_buffer -load_pins $pins -location [list $cx $cy] \
                -buffer_name ${prefix}_$leaf_buffers -net_name ${prefix}_net_$leaf_buffers
            # insert_buffer appends a number to the names that it is given: take the new net from a sink
            set leaf [[lindex $group 0 0] getNet]
            if {$leaf eq "NULL" || $leaf eq $net} { stop "insert_buffer did not take the sinks of [$net getName]" }
            $leaf setSigType CLOCK
            puts [format "clock leaf %s: %d sinks %.1f um away get %s_%d at (%.1f, %.1f)" [$net getName] \
                [llength $group] [expr {(abs($sx / [llength $group] - $dx) + abs($sy / [llength $group] - $dy)) / 1000.0}] \
                $prefix $leaf_buffers $cx $cy]
        }
    }
    return $leaf_buffers
}

# Clock pins with more than limit ps of slew at the slowest corner loaded, grouped within
# clock_group_span, get a leaf buffer of their own at the group's centre. Sign-off holds clock pins to
# 60 ps at TT; in run top-route-8, 18 control registers below slice 4 read 152 ps there.
proc buffer_slow_clock_pins {prefix limit} {
    set block [ord::get_db_block]
    set leaf_buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set slow {}
        foreach iterm [$net getITerms] {
            if {![$iterm isClocked] || [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set slew [expr {[get_property [iterm_pin $iterm] slew_max_rise]}]
            if {$slew > $limit} {
                lassign [$iterm getAvgXY] found x y
                lappend slow [list $iterm $x $y $slew]
            }
        }
        while {[llength $slow]} {
            lassign [lindex $slow 0] first fx fy
            set group {}
            set rest {}
            foreach entry $slow {
                lassign $entry iterm x y
                if {(abs($x - $fx) + abs($y - $fy)) / 1000.0 <= $::clock_group_span} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set slow $rest
            incr leaf_buffers
            set name [buffer_clock_pins $group ${prefix}_$leaf_buffers]
            puts [format "clock leaf %s: %d pins up to %.1f ps move to %s" [$net getName] [llength $group] \
                [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]] $name]
        }
    }
    return $leaf_buffers
}

proc iterm_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# One clock buffer in front of a group of sinks ({iterm x y ...} each), at their centre
proc buffer_clock_pins {group name} {
    set sx 0
    set sy 0
    foreach entry $group {
        set sx [expr {$sx + [lindex $entry 1]}]
        set sy [expr {$sy + [lindex $entry 2]}]
    }
    set cx [ord::dbu_to_microns [expr {$sx / [llength $group]}]]
    set cy [ord::dbu_to_microns [expr {$sy / [llength $group]}]]
    set net [[lindex $group 0 0] getNet]
    insert_buffer -buffer_cell $::cts_root_buffer -load_pins [lmap entry $group {iterm_pin [lindex $entry 0]}] \
        -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names that it is given: take the new net from a sink
    set leaf [[lindex $group 0 0] getNet]
    if {$leaf eq "NULL" || $leaf eq $net} { stop "insert_buffer did not take the sinks of [$net getName]" }
    $leaf setSigType CLOCK
    return [$leaf getName]
}

# Registers at the ports: those that an input reaches, or that reach an output, through logic alone.
# The resets and the test controls, which reach nearly every register, are left out.
proc port_registers {skip} {
    set block [ord::get_db_block]
    set found {}
    set visited {}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL" || [$bterm getName] in $skip} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend forward [$bterm getNet] } else { lappend backward [$bterm getNet] }
    }
    set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    while {[llength $forward]} {
        set forward [lassign $forward net]
        if {[dict exists $visited f$net] || [$net getName] in $clocks} continue
        dict set visited f$net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend forward [$other getNet] }
            }
        }
    }
    while {[llength $backward]} {
        set backward [lassign $backward net]
        if {[dict exists $visited b$net]} continue
        dict set visited b$net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend backward [$other getNet] }
            }
        }
    }
    return [dict keys $found]
}

# Port registers whose clock arrives more than target ps before the mean of all port registers (at the
# slowest corner loaded) get one clock buffer for each group of them, and again for up to rounds rounds
# while they stay early. Sign-off allows 47.15 ps either way; in run top-route-8 the scan pipeline flops
# at the test pins came 85 ps early, and one buffer adds about 20 ps.
proc delay_early_port_registers {prefix target rounds} {
    set block [ord::get_db_block]
    set registers [port_registers {rst_n axi_rst_n scan_en test_mode}]
    set buffers 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set arrivals {}
        foreach name $registers {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm isClocked] && ![$iterm isOutputSignal]} {
                    dict set arrivals $name [list $iterm [get_property [iterm_pin $iterm] arrival_max_rise]]
                }
            }
        }
        set values [lmap {name entry} $arrivals {lindex $entry 1}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "port registers, round %d: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" $round \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
        set early {}
        dict for {name entry} $arrivals {
            lassign $entry iterm arrival
            if {$arrival < $mean - $target} {
                lassign [$iterm getAvgXY] found x y
                dict lappend early [[$iterm getNet] getName] [list $iterm $x $y $arrival]
            }
        }
        if {![dict size $early]} break
        dict for {net sinks} $early {
            while {[llength $sinks]} {
                lassign [lindex $sinks 0] first fx fy
                set group {}
                set rest {}
                foreach entry $sinks {
                    lassign $entry iterm x y
                    if {(abs($x - $fx) + abs($y - $fy)) / 1000.0 <= $::clock_group_span} {
                        lappend group $entry
                    } else {
                        lappend rest $entry
                    }
                }
                set sinks $rest
                incr buffers
                set name [buffer_clock_pins $group ${prefix}_$buffers]
                puts [format "early port registers on %s: %d from %.1f ps move to %s" $net [llength $group] \
                    [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 3}]] $name]
            }
        }
    }
    return $buffers
}
