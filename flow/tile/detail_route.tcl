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
