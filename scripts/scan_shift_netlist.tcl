# Verilog netlist of a placed database, with its scan chains
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
