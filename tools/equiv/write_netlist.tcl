read_db $::env(ODB)
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R] $::env(NETLIST)
