# Settings of the ksd_slice partition, read by every stage of flow/common and flow/ksd_slice

set design ksd_slice
set build_dir $::env(KSD_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# RTL from the design's own description, macro models left out (synthesis takes the Liberty views)
if {[info exists ::env(KSD_RTL)]} {
    set rtl_files $::env(KSD_RTL)
} else {
    package require json
    set design_json [::json::json2dict [read [open designs/ksd_slice.json]]]
    set rtl_files {}
    foreach file [dict get $design_json files] {
        if {![string match rtl/macros/* $file]} { lappend rtl_files $file }
    }
}

set sdc_file constraints/ksd_slice.sdc
set clock_period_ps 943

# Cell libraries of one corner (SS, TT or FF): flops and clock buffers from the first flavour
set vt_flavours {LVT RVT SLVT}
proc cell_libs {corner} {
    set libs {}
    foreach vt $::vt_flavours {
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}
set libs_ss [cell_libs SS]
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set macros {fakeram_256x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
    lappend macro_lefs $platform/lef/$macro.lef
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells kept out of mapping and repair: DFFHQx4 has no scan twin, latches and
# negative-edge flops have no use here, the xp and x1p sizes crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQNx1*}

set clock_gate_cell ICGx2_ASAP7_75t_R
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Scan
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_pin_layer M6

# Placement
set pin_script $::env(KSD_FLOW)/ksd_slice/pins.tcl
set place_density 0.62
set scan_chains 4
set scan_exclude {}

set threads [expr {[info exists ::env(KSD_THREADS)] ? $::env(KSD_THREADS) : 8}]

# Clock tree in LVT. The macros' clock pins hang on the register tree, each macro through a
# buffer of its own, whose delay with its wire is taken as 65 ps plus 0.3 ps per um at SS.
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_macro_buffer BUFx12f_ASAP7_75t_L
set cts_macro_delay 65
set cts_wire_delay 0.3
set clock_tree_macros $macros
set clock_gate_max_sinks 128

# Repair margins in ps, and in percent for slew and capacitance. The second routed slice missed setup
# by 6 ps with 5 ps kept, hold by 1 ps with 10 ps kept, and the 320 ps slew limit on long select nets
# with no margin. Flat timing at the top reads hold inside a slice 4 to 6 ps worse than the slice alone.
# Hold repair may use the delay cells: about 1,200 macro inputs need 50 ps of hold each.
set setup_margin 20
set hold_margin 15
set slew_margin 20
set hold_delay_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
set hold_buffer_percent 40

# Routing: global-route capacity kept back on every signal layer, then row fill in every
# flavour, since the filler takes each gap's implant from its neighbours
set routing_adjustment 0.25
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Register groups whose worst paths the timing report lists
set report_groups {
    crossbar u_crossbar.*
    lanes lanes*u_lane.*
    scheduler u_scheduler.*
    egress u_egress.*
}
