read_db $::env(SOURCE_DB)
write_verilog $::env(NETLIST)
