# Tile power grid

set out $::env(TILE_BUILD)
read_db $out/1_floorplan.odb
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
# Straps come in VDD and VSS pairs whose centres sit at fixed places from
# the tile's origin, half a pair pitch apart. The parent's M7 pairs repeat
# at three times the M5 pitch from the same start, so each of its straps
# stacks on an M5 strap and crosses every M6 strap of its own net, in every
# tile and in either orientation.
set pitch $::env(PDN_PITCH)
set first $::env(PDN_FIRST)
lassign [ord::get_core_area] core_x core_y
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
foreach layer {M5 M6} core_start [list $core_x $core_y] {
  set width $::env(PDN_${layer}_WIDTH)
  set layer_pitch $::env(PDN_${layer}_PITCH)
  set spacing [expr {$layer_pitch / 2 - $width}]
  set offset [expr {$first - $core_start}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $layer_pitch \
    -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Record where the parent's M7 straps cross the M6 straps
# These are the tile's feed points for its own drop analysis.
set feeds [open $out/feed_points.tsv w]
puts $feeds "net\tlayer\tx_um\ty_um"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} column_offset [list 0 [expr {$pitch / 2}]] {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set x_low [expr {[$box xMin] / double($dbu)}]
      set x_high [expr {[$box xMax] / double($dbu)}]
      for {set x [expr {$first + $column_offset}]} {$x < $x_high} {set x [expr {$x + $pitch}]} {
        if {$x > $x_low} {
          puts $feeds [format "%s\tM6\t%.3f\t%.3f" $net_name $x $y]
        }
      }
    }
  }
}
close $feeds

# Write the checkpoint
write_db $out/2_pdn.odb
write_def $out/2_pdn.def
