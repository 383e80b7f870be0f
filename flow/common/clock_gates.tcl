# Clock gates that drive hundreds of registers are split into copies, one per group of nearby registers.
# The tree builder hangs a whole tree below each gate and balances it only coarsely against the free
# branches, so a gate of 1,000 registers arrived 50 ps after the mean in a slice. Groups come from
# halving the register set along its longer side until each fits the limit.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

proc split_clock_gates {limit} {
    set block [ord::get_db_block]
    set copies 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
        set name [$inst getName]
        set copy 0
        foreach group [split_sinks $sinks $limit] {
            set xs [lmap sink $group {lindex $sink 1}]
            set ys [lmap sink $group {lindex $sink 2}]
            set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
            set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
            if {$copy == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block $master ${name}_copy$copy]
                foreach pin {CLK ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block ${name}_copy${copy}_gclk]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
                foreach sink $group {
                    [lindex $sink 0] connect $net
                }
                incr copies
            }
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr copy
        }
    }
    puts "Clock gate copies added: $copies"
}
