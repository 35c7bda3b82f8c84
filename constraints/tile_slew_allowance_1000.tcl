# Tile input slew allowance, 1 GHz grade

# The tile's layout charges each input group this much setup slack for the
# slews that the unit's wires give its pins, and repairs against it.
# Sign-off charges what make tile-slew-charges measures on the routed
# levels instead. Each value is the charge that release 3.0's routed tile
# paid for the slews of release 3.0's routed top (release3-signoff-1), plus
# 2 ps, rounded up to 5 ps. Those slews, rounded up to 5 ps, are
# constraints/tile_input_slews_1000.tsv, and the new top is held to them.
set tile_slew_charges(func) {
  load_a_valid   30
  load_a_data*   45
  load_b_valid   30
  load_b_data*   55
  store_ready    15
  seg_*          25
  rst_n          20
  scan_en         0
  scan_in*       25
  test_mode       0
}
set tile_slew_charges(shift) {
  load_a_valid   30
  load_a_data*   45
  load_b_valid   30
  load_b_data*   55
  store_ready    15
  seg_*          25
  rst_n          20
  scan_en         0
  scan_in*       25
  test_mode       0
}
