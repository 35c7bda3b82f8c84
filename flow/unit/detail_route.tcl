# Unit detailed route

source $::env(FLOW_DIR)/unit/spare.tcl
set out $::env(UNIT_BUILD)
read_db $out/8_global_route.odb
set block [ord::get_db_block]

# Read the corners and the constraints against the tree
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(UNIT_TILE_LIB)
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(UNIT_TILE_FAST_LIB)
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(UNIT_SIGNAL_LAYERS) -clock $::env(UNIT_CLOCK_LAYERS)

# Apply the layout tool's own settings
if {[info exists ::env(UNIT_LAYOUT_HOOK)]} {
  eval $::env(UNIT_LAYOUT_HOOK)
}

# Route on the tracks
# No signal goes above M7, which leaves M8 and M9 to the supply mesh.
lassign [split $::env(UNIT_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $::env(UNIT_ROUTE_ITERATIONS)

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

# Refuse a signal wire above the top signal layer
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wire_count 0
set high_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr wire_count
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {$wire_count == 0} {
  error "detailed route: no signal net has wires"
}
if {[llength $high_nets] > 0} {
  error "detailed route: [llength $high_nets] nets run above $top_layer, such as [lrange $high_nets 0 4]"
}
puts "detailed route: $wire_count signal nets, none above $top_layer"

# Fill every row
# Each threshold has its own fillers, whose implant matches the cells beside
# them. Taps stay where the floorplan put them, and the blockages that kept
# the margin rows beside the tiles empty go first.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(UNIT_FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Refuse a moved or changed spare
spare::check $block $out/spares.tsv "detailed route" 1

# Write the checkpoint
write_db $out/9_detail_route.odb
write_def $out/9_detail_route.def
