read_db $::env(NETLIST_IN)
write_verilog $::env(NETLIST_OUT)
