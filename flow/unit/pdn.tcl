# Unit power grid

source $::env(FLOW_DIR)/unit/plan.tcl
set out $::env(UNIT_BUILD)
read_db $out/1_floorplan.odb
set block [ord::get_db_block]
set tiles [plan::tiles $block $::env(UNIT_TILE_MASTER) 8]

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the floorplan's bands and the bump array
set figures [plan::figures $out/floorplan.figures]
set bumps {}
set bump_file [open $out/bumps.tsv]
gets $bump_file
while {[gets $bump_file line] >= 0} {
  lappend bumps [split $line "\t"]
}
close $bump_file
if {[llength $bumps] == 0} {
  error "pdn: $out/bumps.tsv lists no bump"
}
lassign [lindex $bumps 0] first_net first_x first_y pad_size

# Lay rails and the top's own M5 and M6
# Rails and M5 run wherever the top has rows, and the tiles cut the M5
# straps. M6 pairs are laid only in the spine and in each strip, since the
# tiles use M6 themselves.
define_pdn_grid -name unit -voltage_domains CORE -pins M9
add_pdn_stripe -grid unit -layer M1 -width $::env(UNIT_RAIL_WIDTH) -followpins
add_pdn_stripe -grid unit -layer M2 -width $::env(UNIT_RAIL_WIDTH) -followpins
set m5_width $::env(UNIT_M5_WIDTH)
add_pdn_stripe -grid unit -layer M5 -width $m5_width -pitch $::env(UNIT_M5_PITCH) \
  -spacing [expr {$::env(UNIT_M5_PITCH) / 2.0 - $m5_width}] -offset $::env(UNIT_M5_PITCH) -starts_with POWER

# Lay an M5 pair in the left margin
# The margin rows beside the tiles reach the grid only through it, where
# it crosses the M6 of the spine and the strips. The right margin already
# has a pair of the regular straps.
add_pdn_stripe -grid unit -layer M5 -width $m5_width -pitch $::env(UNIT_M5_PITCH) \
  -spacing [expr {$::env(UNIT_M5_PITCH) / 2.0 - $m5_width}] -offset $::env(UNIT_M5_MARGIN_OFFSET) \
  -number_of_straps 1 -starts_with POWER

set m6_width $::env(UNIT_M6_WIDTH)
set m6_pitch $::env(UNIT_M6_PITCH)
set spine_bottom [dict get $figures spine_bottom_um]
set spine_pairs [expr {int(floor([dict get $figures spine_um] / $m6_pitch))}]
add_pdn_stripe -grid unit -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset [expr {$spine_bottom + ([dict get $figures spine_um] - $spine_pairs * $m6_pitch) / 2.0 + $m6_pitch / 4.0}] \
  -number_of_straps $spine_pairs -starts_with POWER
set strip [dict get $figures strip_um]
foreach strip_bottom [list 0 [expr {[dict get $figures die_height_um] - $strip}]] {
  add_pdn_stripe -grid unit -layer M6 -width $m6_width -pitch $strip \
    -spacing [expr {$strip / 2.0 - $m6_width}] -offset [expr {$strip_bottom + $strip / 4.0}] \
    -number_of_straps 1 -starts_with POWER
}

# Lay the M7 pairs over each column of tiles
# Each column's pairs are placed from its tiles' origin, at the places of
# the tiles' own M5 straps, so they cross the tile's M6 straps alike in
# every tile, mirrored or not. They run the full height and so also join
# the top's M6 in the spine and the strips.
set m7_width $::env(UNIT_M7_WIDTH)
set strap_pitch $::env(UNIT_STRAP_PITCH)
foreach tile [lrange $tiles 0 3] {
  set centres [plan::strap_centres $tile $strap_pitch $::env(UNIT_STRAP_FIRST) $m7_width]
  set vdd {}
  foreach centre $centres {
    if {[lindex $centre 0] eq "VDD"} {
      lappend vdd [lindex $centre 1]
    }
  }
  add_pdn_stripe -grid unit -layer M7 -width $m7_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $m7_width}] -offset [lindex $vdd 0] \
    -number_of_straps [llength $vdd] -starts_with POWER
}

# Lay the M8 and M9 mesh under the bumps
# Pairs repeat five times between bumps, with a VDD strap a quarter pitch
# on one side of each bump centre and a VSS strap on the other. Every pad
# then covers two straps of its own net, whichever net it carries.
set mesh_pitch $::env(UNIT_MESH_PITCH)
set mesh_width $::env(UNIT_MESH_WIDTH)
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set m8_offset [expr {fmod($first_y + $mesh_pitch / 4.0, $mesh_pitch)}]
set m9_offset [expr {fmod($first_x + $mesh_pitch / 4.0, $mesh_pitch)}]
add_pdn_stripe -grid unit -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid unit -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $m9_offset -starts_with POWER

# Join the layers
# The cut pitches keep the vias above M6 within the kit's spacing rules,
# which the default arrays break.
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch $::env(UNIT_M6_M7_CUT_PITCH)
add_pdn_connect -grid unit -layers {M7 M8} -cut_pitch $::env(UNIT_M7_M8_CUT_PITCH)
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch $::env(UNIT_M8_M9_CUT_PITCH)

# Join the tiles' M6 straps
define_pdn_grid -name tiles -macro -cells $::env(UNIT_TILE_MASTER) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $::env(UNIT_M6_M7_CUT_PITCH)
pdngen

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis. These
# are the extraction rules' values.
set_layer_rc -layer M8 -resistance $::env(UNIT_M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(UNIT_M9_RESISTANCE)

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Refuse lane pins under an M7 strap
# Each lane net runs straight down its pin's track over the tile, so no
# strap may cover that track or come nearer than the layer's spacing.
set layer [[ord::get_db_tech] findLayer $::env(UNIT_LANE_PIN_LAYER)]
set spacing [$layer getSpacing]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
      }
    }
  }
}
set faults 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box getTechLayer] ne $layer} {
        continue
      }
      foreach strap $straps {
        if {[lindex $strap 0] < [$pin_box xMax] && [$pin_box xMin] < [lindex $strap 1]} {
          puts "pdn: pin [$bterm getName] lies under an M7 strap"
          incr faults
          break
        }
      }
    }
  }
}
if {$faults > 0} {
  error "pdn: $faults lane pins lie under the grid's M7 straps"
}

# Record the feed points under each bump
# A pad feeds the M9 straps of its own net that it covers, at points a
# quarter pad apart along each strap. Sign-off takes these as the sources.
set half [expr {$pad_size / 2.0}]
set step [expr {$pad_size / 4.0}]
set feeds [open $out/bump_feeds.tsv w]
puts $feeds "net\tlayer\tx_um\ty_um"
set feed_count [dict create VDD 0 VSS 0]
foreach bump $bumps {
  lassign $bump net_name x y
  set pad_feeds 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($centre - $x) > $half} {
        continue
      }
      for {set point [expr {$y - $half + $step / 2.0}]} {$point < $y + $half} {set point [expr {$point + $step}]} {
        puts $feeds [format "%s\tM9\t%.3f\t%.3f" $net_name $centre $point]
        incr pad_feeds
      }
    }
  }
  if {$pad_feeds == 0} {
    error "pdn: the $net_name bump at $x $y covers no strap of its net"
  }
  dict incr feed_count $net_name $pad_feeds
}
close $feeds
puts "pdn: [llength $bumps] bumps, feed points [dict get $feed_count VDD] on VDD and [dict get $feed_count VSS] on VSS"

# Write the checkpoint
write_db $out/2_pdn.odb
write_def $out/2_pdn.def
