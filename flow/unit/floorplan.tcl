# Unit floorplan

source $::env(FLOW_DIR)/unit/plan.tcl
set out $::env(UNIT_BUILD)

# Read the kit, the tile abstract and the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(UNIT_TILE_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(UNIT_TILE_LIB)
read_verilog $::env(UNIT_NETLIST)
link_design $::env(UNIT_TOP)
set block [ord::get_db_block]
set tiles [plan::tiles $block $::env(UNIT_TILE_MASTER) 8]

# Size the die from the tile and the spine
# Four columns of tiles with plain channels between them, a spine between
# the two rows and a strip of rows for port buffers along the top and bottom
# edges. Heights are whole rows so that the spine and the strips keep
# complete rows beside the tiles.
set master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $::env(UNIT_SITE)]
  }
}
if {$site eq "NULL"} {
  error "floorplan: no site $::env(UNIT_SITE)"
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set channel $::env(UNIT_CHANNEL)
set margin $::env(UNIT_EDGE_MARGIN)
set strip [expr {$row_height * round($::env(UNIT_STRIP_HEIGHT) / $row_height)}]
set spine [expr {$row_height * round($::env(UNIT_SPINE_HEIGHT) / $row_height)}]
set tile_rows_height [expr {$row_height * ceil($tile_height / $row_height)}]
set die_width [expr {2 * $margin + 4 * $tile_width + 3 * $channel}]
set die_width [expr {$site_width * ceil($die_width / $site_width - 1e-6)}]
set die_height [expr {2 * $strip + 2 * $tile_rows_height + $spine}]
set lower_y $strip
set spine_bottom [expr {$lower_y + $tile_rows_height}]
set spine_top [expr {$spine_bottom + $spine}]
set upper_y $spine_top
initialize_floorplan -site $::env(UNIT_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, strips %.3f um" \
  $tile_width $tile_height $die_width $die_height $spine $strip]

# Place the tiles
# Lanes 0 to 3 go above the spine in R0, lanes 4 to 7 below it in MX, so
# every pin edge faces the spine. Without -exact each tile is moved onto the
# routing tracks, which mirrored copies need as well.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin + $column * ($tile_width + $channel)}]
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name u_tile_$column -location [list $x $upper_y] -orientation R0
  place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x $lower_y] -orientation MX
}
foreach tile $tiles {
  $tile setPlacementStatus FIRM
  set box [$tile getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$tile getName] [$tile getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Check rows, orientations and channels
set channels [plan::check_tiles $block $tiles $::env(UNIT_CHANNEL_LIMIT)]
puts "floorplan: channels [join [lmap gap $channels {format %.3f $gap}] { }] um"

# Place pins on tracks along one edge
# Pins keep the order of their wanted places and stand at least min_step
# apart. A pin that would fall in a blocked stretch moves past it.
proc place_edge_pins {names wanted layer_name edge min_step blocked length} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "left"} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set origin [ord::dbu_to_microns $origin]
  set pitch [ord::dbu_to_microns $pitch]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set die [$block getDieArea]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set edge_end [ord::dbu_to_microns [expr {$edge eq "left" ? [$die yMax] : [$die xMax]}]]
  set order [lsort -real -index 1 [lmap name $names place $wanted {list $name $place}]]
  set previous -1e9
  foreach pair $order {
    lassign $pair name place
    set place [expr {max($place, $previous + $min_step)}]
    set place [expr {$origin + $pitch * ceil(($place - $origin) / $pitch - 1e-6)}]
    foreach stretch $blocked {
      lassign $stretch low high
      if {$place > $low && $place < $high} {
        set place [expr {$origin + $pitch * ceil(($high - $origin) / $pitch)}]
      }
    }
    if {$place + $width > $edge_end} {
      error "floorplan: no room for pin $name on the $edge edge"
    }
    switch $edge {
      top {set location [list $place [expr {$die_top - $length / 2.0}]]}
      bottom {set location [list $place [expr {$length / 2.0}]]}
      left {set location [list [expr {$length / 2.0}] $place]}
    }
    set size [expr {$edge eq "left" ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    set previous $place
  }
}

# Keep lane pins off the M7 straps
set strap_width $::env(UNIT_M7_WIDTH)
set strap_clearance [expr {$strap_width / 2.0 + $::env(UNIT_PIN_CLEARANCE)}]
set blocked {}
foreach tile [lrange $tiles 0 3] {
  foreach centre [plan::strap_centres $tile $::env(UNIT_STRAP_PITCH) $::env(UNIT_STRAP_FIRST) $strap_width] {
    set x [lindex $centre 1]
    lappend blocked [list [expr {$x - $strap_clearance}] [expr {$x + $strap_clearance}]]
  }
}

# Place each lane's load and store pins over its tile
# A pin goes straight across the tile from the tile pin that it feeds, so
# the lane keeps the tile's own order: load A, store, load B.
set lane_layer $::env(UNIT_LANE_PIN_LAYER)
set lane_step $::env(UNIT_LANE_PIN_STEP)
set length $::env(UNIT_PIN_LENGTH)
set lane_pin_count 0
foreach tile $tiles lane {0 1 2 3 4 5 6 7} {
  set names {}
  set wanted {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {![regexp $::env(UNIT_LANE_PORTS) $name]} {
        continue
      }
      set box [$iterm getBBox]
      lappend names $name
      lappend wanted [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {[llength $names] == 0} {
    error "floorplan: no lane ports reach [$tile getName]"
  }
  set edge [expr {$lane < 4 ? "top" : "bottom"}]
  place_edge_pins $names $wanted $lane_layer $edge $lane_step $blocked $length
  incr lane_pin_count [llength $names]
}
puts "floorplan: $lane_pin_count lane pins on $lane_layer over their tiles"

# Place the clock pin over the middle channel
# The clock then drops down the channel to the middle of the spine.
set left_box [[lindex $tiles 1] getBBox]
set right_box [[lindex $tiles 2] getBBox]
set middle [ord::dbu_to_microns [expr {([$left_box xMax] + [$right_box xMin]) / 2}]]
place_edge_pins clk [list $middle] $lane_layer top $lane_step {} $length

# Place the remaining pins on the left edge at the spine
# Groups run upwards in the planned order, spread evenly over the spine,
# next to the job controller, register block and searchers.
set side_names {}
foreach pattern $::env(UNIT_SIDE_PIN_ORDER) {
  set group [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {[llength $group] == 0} {
    error "floorplan: pin group $pattern matches no port"
  }
  lappend side_names {*}$group
}
set side_step [expr {$spine / ([llength $side_names] + 1)}]
set wanted {}
for {set index 0} {$index < [llength $side_names]} {incr index} {
  lappend wanted [expr {$spine_bottom + ($index + 1) * $side_step}]
}
place_edge_pins $side_names $wanted $::env(UNIT_SIDE_PIN_LAYER) left $::env(UNIT_SIDE_PIN_MIN_STEP) {} $length
puts "floorplan: [llength $side_names] pins on the left edge, one every [format %.3f $side_step] um"

# Refuse a port without a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}

# Cut rows out of the tiles and channels, and place well taps
# The halo reaches over the channels and the side margins, so rows remain
# only in the spine and the two strips until the margins get their own
# below. One row is given up beside each tile, so that no rail lies on a
# tile's edge and every rail meets the M5 straps that the tiles cut.
set halo_x [expr {max($channel, $margin) + $site_width}]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $row_height

# Add rows in the side margins beside the tiles
# The halo leaves the tile bands without rows, and check_placement then
# fails on row heights that no row covers. Each margin row stops a site
# short of the tile and gets a tap at the die's edge, and the rest of it
# stays blocked to placement until fill.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set die [$block getDieArea]
set tap_width [$tap_master getWidth]
set left_sites [expr {[[[lindex $tiles 0] getBBox] xMin] / $site_dbu - 1}]
set right_first [expr {int(ceil(double([[[lindex $tiles 3] getBBox] xMax]) / $site_dbu)) + 1}]
set right_sites [expr {[$die xMax] / $site_dbu - $right_first}]
set covered [dict create]
foreach row [$block getRows] {
  dict set covered [lindex [$row getOrigin] 1] 1
}
set margin_rows 0
set runs {}
set run_start -1
set row_total [expr {[$die yMax] / $row_dbu}]
for {set index 0} {$index <= $row_total} {incr index} {
  set y [expr {$index * $row_dbu}]
  if {$index == $row_total || [dict exists $covered $y]} {
    if {$run_start >= 0} {
      lappend runs [list $run_start $y]
      set run_start -1
    }
    continue
  }
  if {$run_start < 0} {
    set run_start $y
  }
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  foreach side {left right} first [list 0 $right_first] sites [list $left_sites $right_sites] \
    tap_x [list 0 [expr {[$die xMax] - $tap_width}]] {
    odb::dbRow_create $block ROW_${side}_$index $site [expr {$first * $site_dbu}] $y $orient HORIZONTAL $sites $site_dbu
    set tap [odb::dbInst_create $block $tap_master MARGIN_TAP_${side}_$index]
    $tap setOrient $orient
    $tap setLocation $tap_x $y
    $tap setPlacementStatus FIRM
    incr margin_rows
  }
}
foreach run $runs {
  lassign $run low high
  odb::dbBlockage_create $block $tap_width $low [expr {$left_sites * $site_dbu}] $high
  odb::dbBlockage_create $block [expr {$right_first * $site_dbu}] $low [expr {[$die xMax] - $tap_width}] $high
}
puts "floorplan: $margin_rows margin rows beside the tiles, [llength [$block getRows]] rows in all"

# Refuse a row height that no row covers
set heights [dict create]
foreach row [$block getRows] {
  dict set heights [lindex [$row getOrigin] 1] 1
}
set uncovered [expr {$row_total - [dict size $heights]}]
if {$uncovered > 0} {
  error "floorplan: $uncovered of $row_total row heights have no row"
}

# Record the floorplan
set figures [open $out/floorplan.figures w]
puts $figures "tile_width_um\t[format %.3f $tile_width]"
puts $figures "tile_height_um\t[format %.3f $tile_height]"
puts $figures "die_width_um\t[format %.3f $die_width]"
puts $figures "die_height_um\t[format %.3f $die_height]"
puts $figures "site_width_um\t[format %.3f $site_width]"
puts $figures "row_height_um\t[format %.3f $row_height]"
puts $figures "spine_um\t[format %.3f $spine]"
puts $figures "spine_bottom_um\t[format %.3f $spine_bottom]"
puts $figures "strip_um\t[format %.3f $strip]"
puts $figures "channels_um\t[join [lmap gap $channels {format %.3f $gap}] { }]"
puts $figures "lane_pins\t$lane_pin_count"
puts $figures "side_pins\t[llength $side_names]"
close $figures

# Write the checkpoint
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
