# Tile detailed route

set out $::env(TILE_BUILD)
read_db $out/8_global_route.odb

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

# Route on the tracks
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $::env(ROUTE_ITERATIONS)

# Check the routed wires
check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/route_check.rpt
set report [open $out/route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detailed route: $violations violations left"
if {$violations > 0} {
  error "detailed route: $violations violations in $out/route_check.rpt"
}

# Recover power by thresholds
# With TILE_ROUTED_RECOVERY above 0, cells whose every path keeps that much
# setup slack on the routed wires (TILE_RECOVERY_DENSE_KEEP in the spares'
# dense region) take a slower threshold of the same size, which keeps their
# outline and pins, so no wire changes. The held classes stay as in the
# recovery on the global routes. Off in both parts (doc/plan.rst).
if {$::env(TILE_ROUTED_RECOVERY) > 0} {
  source $::env(FLOW_DIR)/common/power_recovery.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/recovery.spef
  read_spef $out/recovery.spef
  report_worst_slack -max
  report_worst_slack -min
  set held [recovery_cone $::env(TILE_RECOVERY_HELD_ENDS)]
  recover_power_by_sizing detailed_route $::env(TILE_ROUTED_RECOVERY) $::env(TILE_RECOVERY_SLEW) \
    $::env(GRT_HOLD_MARGIN) $::env(TILE_RECOVERY_HELD_CELLS) $::env(TILE_RECOVERY_HELD_FUNCTIONS) $held 1 \
    [split $::env(TILE_SPARE_DENSE) ,] $::env(TILE_RECOVERY_DENSE_KEEP)
  report_worst_slack -max
  report_worst_slack -min
}

# Fill every row
# Each threshold has its own fillers, whose implant matches the cells beside
# them. Taps and endcaps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the checkpoint
write_db $out/9_detail_route.odb
write_def $out/9_detail_route.def
