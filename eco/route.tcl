# ECO route

source eco/session.tcl
set out $::env(ECO_BUILD)
read_db $out/$::env(ECO_ROUTE_SOURCE).odb
set block [ord::get_db_block]
eco::read_corners
lassign [split $::env(UNIT_SIGNAL_LAYERS) -] bottom_layer top_layer

# Route the changed nets again
# Their old wires go, and the router lays new ones between the wires that
# stay.
set nets_file [open $out/changed_nets.txt]
set changed [split [string trim [read $nets_file]] "\n"]
close $nets_file
global_route -start_incremental
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
puts "eco: [llength $changed] nets to route, $destroyed old wires taken off"
detailed_route -output_drc $out/$::env(ECO_ROUTE_RESULT)_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $::env(UNIT_ROUTE_ITERATIONS)

# Repair antennas and route what the repair changed
# The kit's technology view gives no antenna rules and no diode, so the
# check finds nothing on this kit. A violation found on another would be
# cured with metal bridges and routed again.
set antenna_count [check_antennas -report_file $out/$::env(ECO_ROUTE_RESULT)_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $out/$::env(ECO_ROUTE_RESULT)_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $::env(UNIT_ROUTE_ITERATIONS)
  set antenna_count [check_antennas -report_file $out/$::env(ECO_ROUTE_RESULT)_antenna.rpt]
}
puts "eco: $antenna_count antenna violations left"

# Check the routed wires
detailed_route -check_only -output_drc $out/$::env(ECO_ROUTE_RESULT)_check.rpt
set report [open $out/$::env(ECO_ROUTE_RESULT)_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco: $violations routing violations, [llength $unrouted] nets without wire"
if {$violations > 0 || [llength $unrouted] > 0 || $antenna_count > 0} {
  error "eco: the route is not clean"
}

# Fill every row again and connect the supplies
filler_placement $::env(UNIT_FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
eco::check_start_places $block $out/start_cells.tsv

# Write the checkpoint
write_db $out/$::env(ECO_ROUTE_RESULT).odb
write_def $out/$::env(ECO_ROUTE_RESULT).def
