# Route of the changed nets with every other net held

source eco/metal_session.tcl
set out $::env(METAL_OUT)
set scratch $out/scratch

# Read the edited layout from its DEF
# This session is a scratch copy whose only products are the changed nets'
# wires and the DEF that they are spliced from.
metal::read_views
read_def $out/1_edit.def
set block [ord::get_db_block]
set changed [metal::read_list $out/changed_nets.txt]
set changed_set {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal route: no changed net $name in $out/1_edit.def"
  }
  if {[$net getWire] ne "NULL" && !([info exists ::env(METAL_KEEP_TAPPED)] && $::env(METAL_KEEP_TAPPED))} {
    error "metal route: the changed net $name still has its old wire"
  }
  dict set changed_set $name 1
}

# Hold every other net as special wiring
# The router may move a routed neighbour that is in its way
# (runs/eco-route-moves-1.rst), but never a special net's shapes. Each held
# wire becomes boxes and vias of a special wire on its own net, so the
# changed nets are routed around them by the usual spacing rules.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed_set [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held as $boxes special shapes, [llength $changed] nets to route"

# Keep the changed nets off the tracks beside held wires
# A new or rerouted wire beside a held one adds coupling that slows it. The
# first route of ECO 2 added 3 fF to a searcher's gated clock trunk and up
# to 1.5 fF to weak signal nets, and moved 422 endpoints by more than 1 ps.
# Each held wire on the layers from the clock layers' lowest up is widened
# by an obstruction of METAL_KEEPOUT_TRACKS tracks each side, or
# METAL_CLOCK_KEEPOUT_TRACKS for a clock wire, which the scratch route alone
# sees. Keep-outs on the lower layers too moved more endpoints, not fewer,
# in release 2.2's route trials, since they push the changed nets' short
# connections to the pins on longer detours.
set tracks(signal) [expr {[info exists ::env(METAL_KEEPOUT_TRACKS)] ? $::env(METAL_KEEPOUT_TRACKS) : 0}]
set tracks(clock) [expr {[info exists ::env(METAL_CLOCK_KEEPOUT_TRACKS)] ? $::env(METAL_CLOCK_KEEPOUT_TRACKS) : 0}]
set tech [ord::get_db_tech]
lassign [split $::env(METAL_CLOCK_LAYERS) -] keepout_bottom keepout_top
set lowest [[$tech findLayer $keepout_bottom] getRoutingLevel]
set keepouts {}
set kept {signal 0 clock 0}
foreach net [$block getNets] {
  if {![$net isSpecial] || [dict exists $changed_set [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  if {$tracks($kind) == 0} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < $lowest} {
        continue
      }
      set layer [$box getTechLayer]
      set bloat [expr {$tracks($kind) * [$layer getPitch]}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend keepouts [odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $bloat}] \
          [$box xMax] [expr {[$box yMax] + $bloat}]]
      } else {
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $bloat}] [$box yMin] \
          [expr {[$box xMax] + $bloat}] [$box yMax]]
      }
      dict incr kept $kind
    }
  }
}
puts "metal route: keep-outs of $tracks(clock) tracks beside [dict get $kept clock] clock wires and\
  $tracks(signal) beside [dict get $kept signal] signal wires"

# Route the changed nets
# The scratch session reads no timing, so the route runs without it.
set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS) -clock $::env(METAL_CLOCK_LAYERS)
lassign [split $::env(METAL_SIGNAL_LAYERS) -] bottom_layer top_layer
global_route -critical_nets_percentage 0 -verbose
detailed_route -no_timing -output_drc $scratch/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $::env(METAL_ROUTE_ITERATIONS)

# Take the keep-outs away, since they are no part of the layout
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Check the scratch route
detailed_route -check_only -output_drc $scratch/route_check.rpt
set violations [metal::count_violations $scratch/route_check.rpt]
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "metal route: $violations routing violations, [llength $unrouted] changed nets without wire"
if {$violations > 0 || [llength $unrouted] > 0} {
  error "metal route: the scratch route is not clean, see $scratch/route_check.rpt"
}

# Write the changed nets' wires and the scratch layout
metal::write_wires $block $changed $scratch/wires.tcl
write_def $scratch/held.def
