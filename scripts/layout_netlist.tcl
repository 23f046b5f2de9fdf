# Netlist of a layout for simulation, scan ports and all
read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)
