# Flat netlist of a placed database for scan simulation
read_db $::env(SCAN_DB)

# The bond pads have no Verilog model and carry no logic.
write_verilog -remove_cells bondpad_70x70 $::env(SCAN_NETLIST)
