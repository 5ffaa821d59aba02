# Netlist of a stage's database, for a stage that writes none
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
