# Preliminary abstract of ksd_slice, used by the top until the slice flow writes its own view.
# Usage: tclsh slice_plan_lef.tcl OUT.lef

set width 210.060
set height 102.060
set pitch 0.384

proc bus {name bits} {
    set names {}
    for {set bit 0} {$bit < $bits} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Pin lists by edge, in the order they leave the slice
set north [concat [bus digit_n_data 512] digit_n_valid digit_n_last [bus digit_n_count 4] credit_n]
set east [concat [bus digit_e_data 512] digit_e_valid digit_e_last [bus digit_e_count 4] credit_e]
set south [concat clk rst_n scan_en [bus scan_in 4] [bus scan_out 4] fill_valid [bus fill_data 128] cfg_valid \
    [bus cfg_modulus 60] [bus cfg_lines 8] [bus cfg_passes 8] [bus cfg_credit_limit 8] status_release status_range_error]

proc direction {name} {
    if {[regexp {^(digit_|scan_out|status_)} $name]} { return OUTPUT }
    return INPUT
}

set lef [open [lindex $argv 0] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO ksd_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN ksd_slice 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

proc pin {lef name layer x0 y0 x1 y1} {
    puts $lef "  PIN $name\n    DIRECTION [direction $name] ;\n    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef "    PORT\n      LAYER $layer ;\n        RECT [format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1] ;\n    END\n  END $name"
}

# North edge on M5, digit egress for the long arm
set x 5.196
foreach name $north {
    pin $lef $name M5 [expr {$x - 0.012}] [expr {$height - 0.4}] [expr {$x + 0.012}] $height
    set x [expr {$x + $pitch}]
}

# East edge on M4, digit egress for the short arm; half the pitch to fit the height
set y 1.212
foreach name $east {
    pin $lef $name M4 [expr {$width - 0.4}] [expr {$y - 0.012}] $width [expr {$y + 0.012}]
    set y [expr {$y + $pitch / 2}]
}

# South edge, west half, on M5
set x 5.196
foreach name $south {
    pin $lef $name M5 [expr {$x - 0.012}] 0 [expr {$x + 0.012}] 0.4
    set x [expr {$x + $pitch}]
}

# Supply straps on M6 across the whole width
foreach {net use offset} {VDD POWER 2.7 VSS GROUND 8.1} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
    for {set y $offset} {$y + 1.0 < $height} {set y [expr {$y + 10.8}]} {
        puts $lef "      LAYER M6 ;\n        RECT 1.000 [format %.3f [expr {$y - 0.144}]] [format %.3f [expr {$width - 1.0}]] [format %.3f [expr {$y + 0.144}]] ;"
    }
    puts $lef "    END\n  END $net"
}

# Blocked below M7, clear of the edge pins
puts $lef "  OBS"
foreach layer {M1 M2 M3} {
    puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;"
}
foreach layer {M4 M5 M6} {
    puts $lef "    LAYER $layer ;\n      RECT 0.600 0.600 [format %.3f [expr {$width - 0.6}]] [format %.3f [expr {$height - 0.6}]] ;"
}
puts $lef "  END\nEND ksd_slice\n\nEND LIBRARY"
close $lef
