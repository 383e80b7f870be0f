# Netlist of a placed or routed database, for the simulations while the routed one is not written yet
read_db $::env(KSD_NETLIST_DB)
write_verilog $::env(KSD_NETLIST)
