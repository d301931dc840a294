# Gate-level netlist of one database for simulation
read_db $::env(TXE_ODB)
write_verilog $::env(TXE_NETLIST)
