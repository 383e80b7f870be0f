# Netlist and placement-estimated parasitics of an unrouted top database

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ_VT_SS_nldm_220123.lib INVBUF_VT_SS_nldm_220122.lib.gz SIMPLE_VT_SS_nldm_211120.lib.gz
                   AO_VT_SS_nldm_211120.lib.gz OA_VT_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
    }
}
read_db $::env(FLAT_TOP_DB)
set out $::env(FLAT_UNROUTED)
file mkdir $out

set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { dict set physical [$master getName] 1 }
}
# The SPEF writer names a net's inner nodes NET:N, which reads back as a pin of an instance of the
# same name, so such nets get another name in this copy
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}
write_verilog -remove_cells [dict keys $physical] $out/ksd_top.v

# Wires as the top's flow estimates them, clock nets on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/ksd_top.spef
