# NETLIST OF A SAVED DATABASE
read_db $::env(LAYOUT_ODB)
write_verilog $::env(LAYOUT_NETLIST)
