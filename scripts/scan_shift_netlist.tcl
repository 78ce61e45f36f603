# Verilog netlist of a database, with its scan chains
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
