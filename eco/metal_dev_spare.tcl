# Stand-in spare on a layout without spares

source eco/metal_session.tcl
read_db $::env(METAL_DEV_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
metal::read_corners
set units [$block getDbUnitsPerMicron]
lassign $::env(METAL_DEV_POINT) point_x point_y
set point_x [expr {round($point_x * $units)}]
set point_y [expr {round($point_y * $units)}]

# Find the masters
set tie_master [$db findMaster $::env(METAL_DEV_TIE)]
set buffer_master [$db findMaster $::env(METAL_DEV_BUFFER)]
if {$tie_master eq "NULL" || $buffer_master eq "NULL"} {
  error "metal dev: no master $::env(METAL_DEV_TIE) or $::env(METAL_DEV_BUFFER)"
}
set need [expr {[$tie_master getWidth] + [$buffer_master getWidth]}]
foreach name [list $::env(METAL_DEV_CLUSTER)_tielo $::env(METAL_DEV_CLUSTER)_buf_0] {
  if {[$block findInst $name] ne "NULL"} {
    error "metal dev: $name exists already, so this layout has its own spares"
  }
}

# Find the run of abutting fillers nearest the point that holds both cells
set rows {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set best {}
set best_distance {}
dict for {y fillers} $rows {
  set run {}
  set run_end {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x width inst
    if {$run_end ne $x} {
      set run {}
    }
    lappend run $inst
    set run_end [expr {$x + $width}]
    set start_x [lindex [[lindex $run 0] getLocation] 0]
    while {[llength $run] > 1 && $run_end - [lindex [[lindex $run 1] getLocation] 0] >= $need} {
      set run [lrange $run 1 end]
      set start_x [lindex [[lindex $run 0] getLocation] 0]
    }
    if {$run_end - $start_x >= $need} {
      set distance [expr {abs($start_x - $point_x) + abs($y - $point_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $run
        set best_distance $distance
      }
    }
  }
}
if {$best eq ""} {
  error "metal dev: no run of fillers holds $need units"
}

# Put the tie cell and the buffer where the fillers were
lassign [[lindex $best 0] getLocation] x y
set orient [[lindex $best 0] getOrient]
foreach inst $best {
  odb::dbInst_destroy $inst
}
set tie [odb::dbInst_create $block $tie_master $::env(METAL_DEV_CLUSTER)_tielo]
set buffer [odb::dbInst_create $block $buffer_master $::env(METAL_DEV_CLUSTER)_buf_0]
$tie setOrient $orient
$tie setLocation $x $y
$buffer setOrient $orient
$buffer setLocation [expr {$x + [$tie_master getWidth]}] $y
foreach inst [list $tie $buffer] {
  $inst setPlacementStatus FIRM
}
puts [format "metal dev: %s and %s at (%.3f, %.3f) um in place of %d fillers" [$tie getName] [$buffer getName] \
  [expr {double($x) / $units}] [expr {double($y) / $units}] [llength $best]]

# Tie the buffer's input and route the tie net
global_route -start_incremental
set tie_net [odb::dbNet_create $block $::env(METAL_DEV_CLUSTER)_tie]
[$tie findITerm L] connect $tie_net
[$buffer findITerm A] connect $tie_net
global_connect
foreach inst [list $tie $buffer] {
  $inst setDoNotTouch 1
}
global_route -end_incremental
lassign [split $::env(METAL_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $::env(METAL_DEV_OUT)/dev_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $::env(METAL_ROUTE_ITERATIONS)
detailed_route -check_only -output_drc $::env(METAL_DEV_OUT)/dev_check.rpt
set violations [metal::count_violations $::env(METAL_DEV_OUT)/dev_check.rpt]
puts "metal dev: $violations routing violations"
if {$violations > 0} {
  error "metal dev: the route is not clean"
}

# Write the spare table that the later stages check the spares against
set table [open $::env(METAL_DEV_OUT)/spares.tsv w]
puts $table [join {name master x_um y_um orient clock} "\t"]
foreach inst [list $tie $buffer] {
  lassign [$inst getLocation] x y
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $units}]] \
    [format %.3f [expr {double($y) / $units}]] [$inst getOrient] -] "\t"]
}
close $table

# Fill what the two cells left open and write the checkpoint
filler_placement $::env(METAL_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(METAL_DEV_OUT)/spared.odb
write_def $::env(METAL_DEV_OUT)/spared.def
