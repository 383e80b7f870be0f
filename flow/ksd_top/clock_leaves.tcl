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
