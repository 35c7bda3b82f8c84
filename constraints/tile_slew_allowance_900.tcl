# Tile input slew allowance, 900 MHz grade

# The tile's layout charges each input group this much setup slack for the
# slews that the unit's wires give its pins, and repairs against it. The
# charges that make tile-slew-charges measures on the routed levels must
# stay within it (make check-tile-slew-allowance). The values are release
# 2.0's measured charges in ps.
set tile_slew_charges(func) {
  load_a_valid    26
  load_a_data*    40
  load_b_valid    28
  load_b_data*    53
  store_ready     16
  seg_*           22
  rst_n           20
  scan_en          0
  scan_in*        27
  test_mode        0
}
set tile_slew_charges(shift) {
  load_a_valid    26
  load_a_data*    40
  load_b_valid    28
  load_b_data*    53
  store_ready     16
  seg_*           22
  rst_n           20
  scan_en          0
  scan_in*        27
  test_mode        0
}
