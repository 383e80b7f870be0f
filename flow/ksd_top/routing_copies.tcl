# Routing copies of the slice, for the sessions that write the top's global-route guides (route.tcl,
# eco.tcl). The route stage types the slice CORE for its global routes (route_globally); typed CORE,
# though, the slice's pins are reached like a standard cell's, from above: in run
# top-route-6 about 2,000 nets came down from M7 through the slice's M6 inside its east edge, 10,022
# of its 12,021 overflows, and the detailed router's shorts on M6. The guides therefore come from a
# session of their own, in which each slice is replaced by a CORE copy whose signal pins stand
# pin_offset outside its edges. That session writes no database, and the detailed router extends each
# guide from the copy's pin to the slice's own.
set pin_offset 0.3
proc write_routing_lef {source target} {
    set stream [open $source]
    set lines [split [read $stream] \n]
    close $stream
    set width 0
    set height 0
    set signal 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        } elseif {[regexp {^\s*PIN\s} $line]} {
            set signal 1
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            set signal 0
        } elseif {$signal && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> lead x1 y1 x2 y2 tail]} {
            set dx 0.0
            set dy 0.0
            if {$x1 <= 0} {
                set dx [expr {$x1 - $x2 - $::pin_offset}]
            } elseif {$x2 >= $width} {
                set dx [expr {$x2 - $x1 + $::pin_offset}]
            } elseif {$y1 <= 0} {
                set dy [expr {$y1 - $y2 - $::pin_offset}]
            } elseif {$y2 >= $height} {
                set dy [expr {$y2 - $y1 + $::pin_offset}]
            }
            set line [format "%s%.3f %.3f %.3f %.3f%s" $lead [expr {$x1 + $dx}] [expr {$y1 + $dy}] \
                [expr {$x2 + $dx}] [expr {$y2 + $dy}] $tail]
        }
        regsub {^(\s*(MACRO|FOREIGN|END))\s+ksd_slice\M} $line {\1 ksd_slice_routing} line
        regsub {^(\s*CLASS)\s+BLOCK} $line {\1 CORE} line
        lappend out $line
    }
    set stream [open $target w]
    puts -nonewline $stream [join $out \n]
    close $stream
}

proc use_routing_copies {} {
    set lef $::build_dir/ksd_slice_routing.lef
    write_routing_lef $::env(KSD_SLICE_LEF) $lef
    read_lef $lef
    set copy [[ord::get_db] findMaster ksd_slice_routing]
    set block [ord::get_db_block]
    set replaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ksd_slice"} continue
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set connections [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? [continue] : [list [[$iterm getMTerm] getName] [$iterm getNet]]}
        }]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $copy $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        foreach connection $connections {
            lassign $connection terminal net
            [$inst findITerm $terminal] connect $net
        }
        incr replaced
    }
    puts "slices replaced by their routing copy: $replaced"
}
