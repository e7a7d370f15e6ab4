read_db $::env(RBT_SCAN_ODB)
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $::env(RBT_SCAN_NETLIST)
