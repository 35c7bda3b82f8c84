# Tile floorplan

source $::env(FLOW_DIR)/common/scan.tcl
set out $::env(TILE_BUILD)

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design $::env(TILE_TOP)
set block [ord::get_db_block]

# Take the outline of the grade
# The die is fixed at RTL freeze. The core lies a margin inside it, on whole
# grid steps, so rows, tracks and straps stay on the grid counted from the
# tile's origin. The scan netlist's area times the allowance must land on
# the target utilization, which the floorplan check judges.
set cell_area [scan::swapped_area $block]
set step_x $::env(TILE_GRID_X)
set step_y $::env(TILE_GRID_Y)
set margin $::env(TILE_MARGIN)
set die_width $::env(TILE_DIE_WIDTH)
set die_height $::env(TILE_DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {length step} [list $core_width $step_x $core_height $step_y] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error "floorplan: core side $length um is not a whole number of $step um steps"
  }
}
set core_area [expr {$core_width * $core_height}]
puts "floorplan: cell area after scan swap [format %.1f $cell_area] um2, sized utilization\
  [format %.1f [expr {100.0 * $cell_area * $::env(TILE_ALLOWANCE) / $core_area}]]%"
initialize_floorplan -site $::env(TILE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the pins on the spine edge
# Groups run from left to right in the planned order, each group's pins in
# name order. Pins are spread evenly over the edge and alternate between the
# two vertical layers, each on a track of its own layer.
set ports {}
foreach pattern $::env(TILE_PIN_ORDER) {
  set group [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {[llength $group] == 0} {
    error "floorplan: pin group $pattern matches no port"
  }
  foreach name $group {
    if {$name in $ports} {
      error "floorplan: port $name falls in two pin groups"
    }
  }
  lappend ports {*}$group
}
if {[llength $ports] != [llength [get_ports *]]} {
  error "floorplan: [llength $ports] of [llength [get_ports *]] ports are in a pin group"
}
set layers $::env(TILE_PIN_LAYERS)
set edge_start $::env(TILE_PIN_CORNER)
set edge_length [expr {$die_width - 2 * $edge_start}]
set pin_step [expr {$edge_length / [llength $ports]}]
set index 0
foreach name $ports {
  set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  set x [expr {$edge_start + ($index + 0.5) * $pin_step}]
  set x [expr {$origin + $pitch * round(($x - $origin) / $pitch)}]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length $::env(TILE_PIN_LENGTH)
  place_pin -pin_name $name -layer $layer_name -location [list $x [expr {$length / 2}]] -pin_size [list $width $length]
  incr index
}
puts "floorplan: [llength $ports] pins on the bottom edge, one every [format %.3f $pin_step] um"

# Place well taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Record the sizing
set figures [open $out/floorplan.figures w]
puts $figures "cell_area_after_scan_um2\t[format %.3f $cell_area]"
puts $figures "allowance\t$::env(TILE_ALLOWANCE)"
puts $figures "target_utilization_pct\t$::env(TILE_UTILIZATION)"
puts $figures "core_area_um2\t[format %.3f [expr {$core_width * $core_height}]]"
puts $figures "die_width_um\t[format %.3f $die_width]"
puts $figures "die_height_um\t[format %.3f $die_height]"
close $figures

# Write the checkpoint
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
