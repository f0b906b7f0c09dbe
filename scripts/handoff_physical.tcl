# Netlist with supply pins and the physical cells, for LVS at the chip

read_db $::env(HANDOFF_ODB)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
