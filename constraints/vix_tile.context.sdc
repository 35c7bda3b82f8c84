# Tile constraints, the unit's context at the ports

# Load the outputs as the unit does
# In flat timing at SS the unit loads the tile's outputs with up to 29.6 fF,
# against 5 fF in the tile's own constraints. Sign-off times the tile with
# 30 fF on every output, and the layout flow and the timing views keep the
# tile's own load.
#
# The inputs keep the BUFx2 driver. The unit's wires reach them with up to
# 191 ps of slew, but a load that gives the driver that slew also adds the
# wire's delay, which the input budgets already count: with 32 fF on every
# input, store_ready missed setup by 15 ps in func and rst_n by 51 ps in
# shift. Flat timing times the inputs with the unit's own wires.
set_load 30 [all_outputs]
