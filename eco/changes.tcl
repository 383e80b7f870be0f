# Procedures shared by the ECO scripts: what an edit changed, and which nets must be routed again

# Master, place and orientation of every instance but fill, and the pins of every signal net
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set instances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} continue
        dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [eco_net_pins $net]
    }
    return [dict create instances $instances nets $nets]
}

proc eco_net_pins {net} {
    set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc eco_same_instance {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before instances $name]
        && [dict get $before instances $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Instances added, resized or moved since the snapshot, and those removed
proc eco_changes {before} {
    set block [ord::get_db_block]
    set added {}
    set resized {}
    set moved {}
    set present {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} continue
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $before instances $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $before instances $name] old_master location orient
        if {$old_master ne $master} { lappend resized $name }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
    }
    set removed [lmap name [dict keys [dict get $before instances]] {
        if {[dict exists $present $name]} continue
        set name
    }]
    return [dict create added $added resized $resized moved $moved removed $removed]
}

# Unchanged cells are locked while the placer legalizes the others, so that only new and resized cells move
proc eco_legalize {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [eco_same_instance $before $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Nets whose pins changed, or that reach a changed cell or a moved port, lose their wires; returns their names
proc eco_release_nets {before {ports {}}} {
    set block [ord::get_db_block]
    set changed {}
    dict for {key names} [eco_changes $before] {
        foreach name $names { dict set changed $name 1 }
    }
    set released {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set touched [expr {![dict exists $before nets $name] || [dict get $before nets $name] ne [eco_net_pins $net]}]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $ports} { set touched 1 }
        }
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend released $name
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    return $released
}

proc eco_report_changes {before file} {
    set changes [eco_changes $before]
    set total [dict size [dict get $before instances]]
    set stream [open $file w]
    set count 0
    foreach kind {added resized moved removed} {
        set names [dict get $changes $kind]
        incr count [llength $names]
        puts $stream [format "%s %d" $kind [llength $names]]
        foreach name $names { puts $stream "  $name" }
    }
    close $stream
    puts [format "ECO: %d added, %d resized, %d moved, %d removed of %d instances (fill aside)" \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
        [llength [dict get $changes removed]] $total]
}
