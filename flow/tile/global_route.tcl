# Tile global route

source $::env(FLOW_DIR)/common/repair_figures.tcl
source $::env(FLOW_DIR)/common/thresholds.tcl
set out $::env(TILE_BUILD)
read_db $out/7_cts.odb

# Read the corners and the constraints against the tree
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
read_sdc $::env(TILE_SLEWS_SDC)
read_sdc $::env(TILE_CONTEXT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# Route on the grid
# An overflow stops the flow here, before detailed routing.
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair on the global routes
# The constraints are the repair copy, and faster thresholds are checked
# against hold, as after the tree.
estimate_parasitics -global_routing
repair_design
repair_figures global_route "before repair"
set thresholds [note_thresholds]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_figures global_route "setup repair"
if {[hold_safe_thresholds global_route $thresholds $::env(GRT_HOLD_MARGIN)] > 0} {
  repair_figures global_route "thresholds taken back"
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_vt_swap
  repair_figures global_route "setup mended"
}
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}$::env(TILE_HOLD_REPAIR_OPTIONS)
repair_figures global_route "hold repair"

# Recover power by sizing
# With TILE_RECOVERY_KEEP above 0, cells whose every path keeps that much
# setup slack (TILE_RECOVERY_DENSE_KEEP in the spares' dense region) take a
# smaller size or a slower threshold. The clock tree, port buffers, spares
# and the logic that the held classes' end registers count on stay. Off in
# both parts: the trial of release 5.1 did not save enough (doc/plan.rst).
if {$::env(TILE_RECOVERY_KEEP) > 0} {
  source $::env(FLOW_DIR)/common/power_recovery.tcl
  set held [recovery_cone $::env(TILE_RECOVERY_HELD_ENDS)]
  puts "global_route: power recovery holds [dict size $held] cells of the held classes"
  recover_power_by_sizing global_route $::env(TILE_RECOVERY_KEEP) $::env(TILE_RECOVERY_SLEW) \
    $::env(GRT_HOLD_MARGIN) $::env(TILE_RECOVERY_HELD_CELLS) $::env(TILE_RECOVERY_HELD_FUNCTIONS) $held 0 \
    [split $::env(TILE_SPARE_DENSE) ,] $::env(TILE_RECOVERY_DENSE_KEEP)
  repair_figures global_route "power recovery"
  # Smaller input pins speed up the paths beside them, so hold is repaired
  # again to the stage's margin.
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}$::env(TILE_HOLD_REPAIR_OPTIONS)
  repair_figures global_route "hold after recovery"
}

# Legalize the repairs and route them
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Check antennas on the routes
check_antennas -report_file $out/antenna_global.rpt

# Report timing and area
estimate_parasitics -global_routing
repair_figures global_route "legalized"
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 > $out/global_route_hold.rpt

# Write the checkpoint
write_db $out/8_global_route.odb
write_def $out/8_global_route.def
