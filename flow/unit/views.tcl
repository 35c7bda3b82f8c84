# Unit views for integration

set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
read_db $::env(UNIT_BUILD)/final.odb
set block [ord::get_db_block]

# Read one corner alone
# With several corners loaded, every view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_TILE_LIB)

# Read the constraints without port drivers
# The parent times its own drivers into these pins, so a driver here would
# be counted twice in every arc of the view. The unit's SDC sets its drivers
# in every case, so set_driving_cell is made to do nothing while it is read.
if {$::env(SDC_PORT_DRIVERS)} {
  error "views: SDC_PORT_DRIVERS must be 0"
}
set ::skipped_drivers 0
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
puts "views: $::skipped_drivers set_driving_cell commands left out"
set_propagated_clock [all_clocks]
read_spef $::env(UNIT_BUILD)/final.spef

# Cut the reset bypasses
# As in the tile's views, each bypass gate's arc from its reset pin is
# disabled, because the timing model follows it although test_mode is held
# at 0.
foreach name {u_core_reset_sync.u_bypass u_register_reset_sync.u_bypass} {
  set bypass [get_cells -quiet $name]
  if {[llength $bypass] != 1} {
    error "views: no reset bypass gate $name"
  }
  set_disable_timing -from A2 $bypass
  puts "views: reset bypass cut at $name/A2"
}

# Write the timing view and, once, the abstract
write_timing_model -library_name $::env(UNIT_TOP)_$corner -cell_name $::env(UNIT_TOP) $out/$::env(UNIT_TOP)_$corner.lib
if {$corner eq $::env(VIEW_ABSTRACT_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(UNIT_TOP).lef
}
