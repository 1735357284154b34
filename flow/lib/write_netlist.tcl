read_db $::env(TGX_DB)
write_verilog $::env(TGX_NETLIST)
