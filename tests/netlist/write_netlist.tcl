# Gate-level netlist of a layout checkpoint for simulation

read_db $::env(CHECK_LAYOUT)

# Physical-only cells have no function and no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
