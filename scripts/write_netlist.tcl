# Netlist of a layout database, for the checks of stages that write none

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
