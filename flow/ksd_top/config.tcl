# Settings of the ksd_top level, read by every stage of flow/ksd_top and by the flow/common steps it uses

set design ksd_top
set build_dir $::env(KSD_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# RTL from the design's own description; the slice and the macro models are left out,
# since the top is synthesized with ksd_slice as a black box
if {[info exists ::env(KSD_RTL)]} {
    set rtl_files $::env(KSD_RTL)
} else {
    package require json
    set design_json [::json::json2dict [read [open design.json]]]
    set slice_json [::json::json2dict [read [open designs/ksd_slice.json]]]
    set rtl_files {}
    foreach file [dict get $design_json files] {
        if {[string match rtl/macros/* $file] || $file in [dict get $slice_json files]} continue
        lappend rtl_files $file
    }
}

set sdc_file constraints/ksd_top.sdc
set clock_period_ps 943

# Cell libraries of one corner (SS, TT or FF): flops and clock buffers from the first flavour
set vt_flavours {LVT RVT}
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

# The hardened slice: the slice flow's abstract and timing model, or the planned abstract alone, as
# make chooses (flow/top.mk)
set slice_views $::env(KSD_SLICE_VIEWS)
set slice_lef $::env(KSD_SLICE_LEF)
set macro_lefs [list $slice_lef]
set macro_libs {}
if {$::env(KSD_SLICE_LIB) ne ""} { lappend macro_libs $::env(KSD_SLICE_LIB) }

# Each corner times the slices by their own view of that corner
proc macro_libs_at {corner} {
    return [list $::slice_views/ksd_slice_$corner.lib]
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set clock_gate_cell ICGx2_ASAP7_75t_R
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Scan: the top's own four chains. The flops inside the synchronizer wrappers stay plain flops and off
# the chains; synthesis lists the wrappers' instance paths, and scan_exclude matches exactly the flops below them.
set scan_enable scan_en
set scan_inputs {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
set scan_outputs {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
set scan_chains 4
set synchronizer_modules {ksd_reset_sync ksd_sync_2ff}
set synchronizer_file $build_dir/synchronizers.txt
set scan_exclude {}
if {[file exists $synchronizer_file]} {
    foreach path [split [string trim [read [open $synchronizer_file]]] \n] {
        lappend scan_exclude "[string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $path].*"
    }
}

# The slices' chains cross the die between the corner block's test pins and the slices. Each has one
# pipeline flop on its way in and one on its way out (RTL), placed halfway (place.tcl).
set slice_chains 32

# Floorplan, in um. The outer strips follow from a track count (README of this folder).
set outer_long 40.0
set outer_short 20.0
set inner_strip 6.0
set channel 12.0
set end_margin 6.0
set row_halo 1.0
set fill_pin_center 500.0
set fill_pin_pitch 0.144
set axi_pin_pitch 0.288
set misc_pin_pitch 0.384

# Layers: top signals up to M7, M8 and M9 for the supply mesh only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# The grid's M5 straps (pdn.tcl): VDD and VSS alternate every half pitch from the offset. Pins on the
# die's edges keep clear of them (floorplan.tcl): an M5 pin's centre lies at least pin_strap_clearance
# from a strap's centre line (half the strap, the M5 spacing to a wide wire, half the pin), and an M4
# pin's centre at least pin_rail_clearance from each row boundary, where the first strap's via stacks
# leave M4 pads on the rails.
set grid_m5_width 0.12
set grid_m5_pitch 5.4
set grid_m5_offset 0.3
set pin_strap_clearance 0.144
set pin_rail_clearance 0.048

# Power for the early drop analysis: 8 banks at 4 mW and 8 buffers at 2 mW per slice, plus the slice
# logic at the plan's 3 W/mm2 over the slice outline
set slice_macro_mw 48.0
set slice_logic_mw 16.0
set bump_pitch 50.0
set bump_size 16.0
set supply_volts 0.70

# Placement
set place_density 0.55

# Buffer trunk of the asynchronous rst_n drop to the digit_valid gates
set reset_trunk_cell BUFx12f_ASAP7_75t_L
set reset_trunk_pitch 100
set threads [expr {[info exists ::env(KSD_THREADS)] ? $::env(KSD_THREADS) : 4}]

# Flow-only exceptions on top of the SDC (relax_scan_enable sources them)
set flow_constraints $::env(KSD_FLOW)/ksd_top/flow_constraints.tcl

# Clock trees in LVT. Each slice's clock pin gets a feed of BUFx12f every 80 um along the outer strips,
# and BUFx4 delay buffers at the heads of the feeds and of the register trees balance them.
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_feed_cell BUFx12f_ASAP7_75t_L
set clock_feed_pitch 80.0
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_estimate 25.0
set clock_delay_limit 40
set clock_gate_max_sinks 128

# Repair margins in ps, and in percent for slew and capacitance
set setup_margin 15
set hold_margin 15
# The timing ECO on the detailed routes repairs hold to a smaller margin (eco.tcl). With 5 ps, a fill
# input at +5.0 ps at FF in the repair came out at -2.7 ps once routed (run top-eco-8b).
set eco_hold_margin 10
# Clock pins over this slew at SS get a leaf buffer in the ECO (sign-off: 60 ps at TT), and port
# registers whose clock comes more than the target before the port registers' mean one stage later
# (sign-off: 47.15 ps either way). With 70 ps, 11 pins that read under it before the ECO came out at
# up to 72.7 ps at TT once the ECO had hung its buffers on their leaves and routed them again.
set eco_clock_pin_slew 50
set eco_port_skew_target 30
set slew_margin 20
# Repeaters on every net longer than this, in um: a driver sized for the estimated route cannot make
# up for the router's detours on a longer one (run top-route-4: three BUFx3 on 58 to 84 fF along slice
# 7's fill path lost 240 ps between global and detailed routing)
set repeater_wire_length 200
set hold_delay_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
set hold_buffer_percent 40

# Routing: global-route capacity kept back on every signal layer, then row fill
set routing_adjustment 0.25
set fill_cells {}
foreach flavour {L R} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
