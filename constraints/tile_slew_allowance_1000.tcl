# Tile input slew allowance, 1 GHz grade

# The tile's layout charges each input group this much setup slack for the
# slews that the unit's wires give its pins, and repairs against it.
# Sign-off charges what make tile-slew-charges measures on the routed
# levels instead, because the charges are measured on the layout that this
# builds. Each value is the charge measured on release 2.1's first layouts
# with spares, plus 2 ps, rounded up to 5 ps. The charges of the final
# layouts differ from it by a few ps either way (runs/tile-spares-1.rst).
set tile_slew_charges(func) {
  load_a_valid   30
  load_a_data*   45
  load_b_valid   35
  load_b_data*   55
  store_ready    20
  seg_*          25
  rst_n          30
  scan_en         0
  scan_in*       30
  test_mode       0
}
set tile_slew_charges(shift) {
  load_a_valid   30
  load_a_data*   45
  load_b_valid   35
  load_b_data*   55
  store_ready    20
  seg_*          25
  rst_n          30
  scan_en         0
  scan_in*       30
  test_mode       0
}
