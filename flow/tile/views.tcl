# Tile views for the parent

set out $::env(TILE_BUILD)
set corner $::env(VIEW_CORNER)
read_db $out/final.odb
set block [ord::get_db_block]

# Read one corner alone
# With several corners loaded, every view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Read the constraints without port drivers
# The parent times its own drivers into these pins, so a driver here would
# be counted twice in every arc of the view.
if {$::env(SDC_PORT_DRIVERS)} {
  error "views: SDC_PORT_DRIVERS must be 0"
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# Cut the reset bypass
# The timing model follows every arc, also those that test_mode at 0 turns
# off, so the view would show rst_n reaching the registers' resets through
# the synchronizer's test bypass. The bypass gate's arc from rst_n is
# disabled, which leaves rst_n with its path to the synchronizer alone.
set bypass [get_cells -quiet u_reset_sync.u_bypass]
if {[llength $bypass] != 1} {
  error "views: no reset bypass gate u_reset_sync.u_bypass"
}
set_disable_timing -from A2 $bypass
puts "views: reset bypass cut at [get_full_name $bypass]/A2"

# Write the timing view and, once, the abstract
write_timing_model -library_name vix_tile_$corner -cell_name vix_tile $out/views/vix_tile_$corner.lib
if {$corner eq $::env(VIEW_ABSTRACT_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $out/views/vix_tile.lef
}
