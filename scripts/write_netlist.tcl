# Netlist of a saved layout

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(NETLIST_OUT)
