# Tile constraints, input slew charges in scan shift mode

# Charges
# The unit's wires reach the tile's inputs with slower edges than the BUFx2
# driver gives (build/slews/tile_slews_900.tcl), and sign-off accepts no
# slew behind a port. Each group's max input delay is raised instead by the
# setup slack that its measured slews cost, from the grade's charges file,
# which make tile-slew-charges builds from the routed layouts.
# Sign-off reads this file after vix_tile.shift.sdc and the context in the
# same session, and it keeps their reference ($outside) and budgets.
if {![info exists outside] || ![info exists grade_tile_load_valid_input]} {
  error "vix_tile.shift.slews.sdc must be read after vix_tile.shift.sdc in the same session"
}

# Keep the budgets on an early run
# make early-tile judges the placed tile before the routed layouts that the
# charges are measured on exist, and sets SDC_SLEW_CHARGES to 0 for it.
if {[info exists ::env(SDC_SLEW_CHARGES)] && !$::env(SDC_SLEW_CHARGES)} {
  return
}

# Read the charges
set charges_file build/slews/tile_slew_charges_$::env(VIX_GRADE).tcl
if {[info exists ::env(TILE_SLEW_ALLOWANCE)]} {
  set charges_file $::env(TILE_SLEW_ALLOWANCE)
}
if {![file exists $charges_file]} {
  error "$charges_file is missing: run make tile-slew-charges"
}
source $charges_file
set charge $tile_slew_charges(shift)

# Load ports
set_input_delay {*}$outside -max [expr {$grade_tile_load_valid_input + [dict get $charge load_a_valid]}] [get_ports load_a_valid]
set_input_delay {*}$outside -max [expr {$grade_tile_load_data_input + [dict get $charge load_a_data*]}] [get_ports {load_a_data[*]}]
set_input_delay {*}$outside -max [expr {$grade_tile_load_valid_input + [dict get $charge load_b_valid]}] [get_ports load_b_valid]
set_input_delay {*}$outside -max [expr {$grade_tile_load_data_input + [dict get $charge load_b_data*]}] [get_ports {load_b_data[*]}]

# Store port
set_input_delay {*}$outside -max [expr {$grade_tile_store_input + [dict get $charge store_ready]}] [get_ports store_ready]

# Segment bus
set_input_delay {*}$outside -max [expr {$grade_tile_seg_input + [dict get $charge seg_*]}] [get_ports {seg_valid seg_field[*] seg_data[*]}]

# Scan data
# Shift holds scan_en and test_mode high, so both carry no charge. The
# scan inputs keep the 3000 ps of vix_tile.shift.sdc plus their charge.
set_input_delay {*}$outside -max [expr {3000 + [dict get $charge scan_in*]}] [get_ports {scan_in[*]}]

# Reset pin
# rst_n is timed by the mode's set_max_delay alone, from an input delay of
# 0. Its charge is added to that input delay, which shortens the bound by
# the same amount and leaves the one exception in place.
set_input_delay {*}$outside -max [dict get $charge rst_n] [get_ports rst_n]
