# Kinds and threshold-voltage flavours of placed instances, shared by both measurements

# Fill and decap are both CORE SPACER in the ASAP7 LEF, so the name tells them apart
proc cell_kind {master} {
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} { return macro }
    if {[string match DECAP* $name]} { return decap }
    if {[string match FILLER* $name] || $type eq "CORE_SPACER"} { return fill }
    if {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} { return tap }
    if {[string match CORE* $type]} { return standard }
    return other
}

proc vt_flavour {name} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} { return "" }
    return [dict get {SL SLVT L LVT R RVT} $suffix]
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Area by kind, and Vt flavours of the standard cells, one line each
proc write_cell_facts {block out} {
    set kinds {standard 0 tap 0 decap 0 fill 0 macro 0 other 0}
    set areas $kinds
    set flavours {SLVT 0 LVT 0 RVT 0}
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        dict incr kinds $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {$kind ne "standard"} continue
        set flavour [vt_flavour [$master getName]]
        if {$flavour eq ""} {
            dict incr unknown [$master getName]
        } else {
            dict incr flavours $flavour
        }
    }
    dict for {kind count} $kinds {
        puts $out [format "cells %s %d %.4f" $kind $count [dict get $areas $kind]]
    }
    dict for {flavour count} $flavours {
        puts $out "vt $flavour $count"
    }
    dict for {name count} $unknown {
        puts $out "vt_unknown $name $count"
    }
}
