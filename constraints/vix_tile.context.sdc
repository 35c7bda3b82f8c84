# Tile constraints, the unit's context at the ports

# Load the outputs as the unit does
# In flat timing at SS the wide unit of the 900 MHz grade loads the tile's
# outputs with up to 29.6 fF, against 5 fF in the tile's own constraints.
# The narrow unit of release 5.0 loads the store data outputs with up to
# 35.2 fF and the other groups with at most 29.0 fF
# (runs/virus-power-account-1.rst); flat timing in every tile instance and
# the tile pin arrival check time those at their real load. Sign-off times
# the tile with 30 fF on every output, and so does the layout's repair,
# which reads this file after the tile's own; the timing views keep the
# tile's own load, and the tile's power counts its outputs at 30 fF.
set_load 30 [all_outputs]

# Inputs
# The unit's wires reach the tile's input pins with up to 182 ps of slew on
# the data ports and 201 ps on test_mode at SS (build/slews/tile_slews_900.tcl),
# against about 10 ps from the BUFx2 driver that sign-off wants on every
# input. No slew bound is set here. OpenSTA ignores an input or assigned
# transition on a port that has a driving cell, sign-off refuses an assigned
# transition on the pins behind the port, and a load that gives the driver
# that slew also adds the wire's delay, which the input budgets already
# count. Sign-off reads constraints/vix_tile.MODE.slews.sdc after this file
# instead, which raises each group's max input delay by the setup slack that
# its slews cost (build/slews/tile_slew_charges_900.tcl). Flat timing times
# the inputs with the unit's own wires.
