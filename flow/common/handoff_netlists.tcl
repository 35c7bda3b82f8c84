# Hand-off netlists

read_db $::env(VIEW_ODB)

# Write the logic netlist
write_verilog -remove_cells $::env(VIEW_PHYSICAL_CELLS) $::env(VIEW_NETLIST)

# Write the physical netlist
# It keeps fill and taps with their supply pins, as the layout holds them.
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
