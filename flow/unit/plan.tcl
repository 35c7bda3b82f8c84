# Floorplan procedures

namespace eval plan {}

# List the tile instances in lane order
proc plan::tiles {block master_name count} {
  set found {}
  for {set lane 0} {$lane < $count} {incr lane} {
    set inst [$block findInst "u_tile_$lane"]
    if {$inst eq "NULL"} {
      error "plan: no instance u_tile_$lane"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      error "plan: u_tile_$lane is a [[$inst getMaster] getName], not a $master_name"
    }
    lappend found $inst
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      incr total
    }
  }
  if {$total != $count} {
    error "plan: $total instances of $master_name, $count planned"
  }
  return $found
}

# Check rows, orientations and channels
# Lanes 0 to 3 sit above the spine in R0 and lanes 4 to 7 below it in MX,
# lane k over lane k + 4. Channels between neighbours may not exceed the
# limit. Returns the channel widths in microns, left to right.
proc plan::check_tiles {block tiles channel_limit} {
  set columns [expr {[llength $tiles] / 2}]
  set faults {}
  set channels {}
  for {set column 0} {$column < $columns} {incr column} {
    set upper [lindex $tiles $column]
    set lower [lindex $tiles [expr {$column + $columns}]]
    if {[$upper getOrient] ne "R0"} {
      lappend faults "[$upper getName] is in [$upper getOrient], not R0"
    }
    if {[$lower getOrient] ne "MX"} {
      lappend faults "[$lower getName] is in [$lower getOrient], not MX"
    }
    foreach inst [list $upper $lower] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is not fixed ([$inst getPlacementStatus])"
      }
    }
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    if {[$upper_box xMin] != [$lower_box xMin]} {
      lappend faults "[$upper getName] and [$lower getName] are not in one column"
    }
    if {[$lower_box yMax] >= [$upper_box yMin]} {
      lappend faults "[$lower getName] is not below [$upper getName]"
    }
    if {$column > 0} {
      foreach inst [list $upper $lower] neighbour [list [lindex $tiles [expr {$column - 1}]] [lindex $tiles [expr {$column + $columns - 1}]]] {
        set gap [ord::dbu_to_microns [expr {[[$inst getBBox] xMin] - [[$neighbour getBBox] xMax]}]]
        lappend channels $gap
        if {$gap > $channel_limit || $gap <= 0} {
          lappend faults [format "channel of %.3f um between %s and %s" $gap [$neighbour getName] [$inst getName]]
        }
      }
    }
  }
  foreach tile $tiles {
    set off_track [plan::pins_off_track $block $tile]
    if {$off_track > 0} {
      lappend faults "$off_track pins of [$tile getName] are off the routing tracks"
    }
  }
  if {[llength $faults] > 0} {
    error "plan: [join $faults {; }]"
  }
  return $channels
}

# Count a tile's signal pins whose centre misses a track of its layer
# Only the track direction across the pin counts: x for vertical layers.
proc plan::pins_off_track {block tile} {
  set off_track 0
  foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          continue
        }
        set placed [odb::Rect]
        $placed init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$tile getTransform] apply $placed
        if {[$layer getDirection] eq "VERTICAL"} {
          lassign [$grid getGridPatternX 0] origin count pitch
          set centre [expr {([$placed xMin] + [$placed xMax]) / 2}]
        } else {
          lassign [$grid getGridPatternY 0] origin count pitch
          set centre [expr {([$placed yMin] + [$placed yMax]) / 2}]
        }
        if {($centre - $origin) % $pitch != 0} {
          incr off_track
        }
      }
    }
  }
  return $off_track
}

# Centres of the M7 strap pairs over a tile
# VDD straps sit at first + n * pitch from the tile's left edge and VSS
# straps half a pitch further, the places of the tile's own M5 straps, so
# they cross the tile's M6 straps alike in R0 and MX. Straps stay a full
# width inside the tile's sides. Returns {net x} pairs in microns.
proc plan::strap_centres {tile pitch first width} {
  set box [$tile getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set centres {}
  foreach net {VDD VSS} shift [list 0 [expr {$pitch / 2.0}]] {
    for {set n 0} {1} {incr n} {
      set x [expr {round(1000 * ($left + $first + $shift + $n * $pitch)) / 1000.0}]
      if {$x + $width >= $right} {
        break
      }
      if {$x - $width > $left} {
        lappend centres [list $net $x]
      }
    }
  }
  return [lsort -real -index 1 $centres]
}

# Read the figures of the floorplan into a dict
proc plan::figures {path} {
  set figures [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] key value
    dict set figures $key $value
  }
  close $file
  foreach key {die_width_um die_height_um spine_bottom_um spine_um strip_um} {
    if {![dict exists $figures $key]} {
      error "plan: $path has no $key"
    }
  }
  return $figures
}

# List the signal ports whose net reaches a cell other than a buffer
# Ports named in skip are left out. Returns port names.
proc plan::bare_ports {block skip} {
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skip} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return $bare
}

# Give the logic between registers the group of its registers
# Seeds map instance names to groups. Each pass gives every unlabelled
# logic cell the group that most of its labelled neighbours have, over nets
# of at most max_pins pins, so that clock, reset and scan enable nets do
# not pull cells together. Returns the grown map.
proc plan::label_logic {block labels max_pins} {
  for {set pass 0} {$pass < 64} {incr pass} {
    set found [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $labels $name] || [$master getType] ne "CORE" || [$master isSequential]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set neighbours [$net getITerms]
        if {[llength $neighbours] > $max_pins} {
          continue
        }
        foreach neighbour $neighbours {
          set neighbour_name [[$neighbour getInst] getName]
          if {[dict exists $labels $neighbour_name]} {
            dict incr votes [dict get $labels $neighbour_name]
          }
        }
      }
      set best ""
      set best_votes 0
      dict for {label count} $votes {
        if {$count > $best_votes} {
          set best $label
          set best_votes $count
        }
      }
      if {$best ne ""} {
        dict set found $name $best
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    set labels [dict merge $labels $found]
  }
  return $labels
}

# Fence instances into a box
# The box is {x0 y0 x1 y1} in microns. Returns the number of instances.
proc plan::fence {block name type box insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

# Hold the cells between the lane pins and the tile pins
# Every cell on a lane net between a unit pin and a tile pin becomes
# dont-touch, so that repair neither resizes nor removes the port buffers
# and the hold buffers there. The top times these paths through the tile's
# view with slack to spare and would slow them first, while the tile's port
# budgets leave them only a few ps. Returns the number of cells held.
proc plan::hold_crossings {block master_name lane_ports} {
  set held 0
  foreach bterm [$block getBTerms] {
    if {![regexp $lane_ports [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set seen 0
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $master_name} {
          continue
        }
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        if {![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          incr held
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne $net
              && [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]} {
            set next [$other getNet]
          }
        }
      }
      set net $next
      if {[incr seen] > 16} {
        error "plan: the lane net of [$bterm getName] runs through more than 16 cells"
      }
    }
  }
  return $held
}

# Repair slew, load and fanout with test_mode free
# The constraints hold test_mode at 0, and the timer gives a held net a
# nominal slew instead of its own, so repair would leave the net into the
# tiles' test_mode pins as placement made it: on one layout it reached
# 176.8 ps at u_tile_0 on global route's wires, against the 105 ps that the
# tile pin slew check at global route allows. The repair on the global
# routes reads test_mode free, as that check does, and holds it again for
# all that follows.
proc plan::repair_design_test_free {} {
  set port [get_ports test_mode]
  unset_case_analysis $port
  repair_design
  set_case_analysis 0 $port
}

# Cells of a crossing between a unit port and the tile pins
# Returns the cells (odb instances) on the nets from the port's pin to the
# tiles, as in hold_crossings, less the port buffer on the port's own net,
# and the tile pins reached.
proc plan::crossing {block master_name bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set cells {}
  set tile_pins {}
  set seen 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $master_name} {
        if {$input == [$iterm isInputSignal]} {
          lappend tile_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        continue
      }
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      if {$seen > 0} {
        lappend cells $inst
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne $net
            && [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]} {
          set next [$other getNet]
        }
      }
    }
    set net $next
    if {[incr seen] > 16} {
      error "plan: the lane net of [$bterm getName] runs through more than 16 cells"
    }
  }
  return [list $cells $tile_pins]
}

# Worst arrival of a pin or port, rise or fall
proc plan::latest {object} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $object arrival_max_$edge]
    if {![string is double -strict $value]} {
      error "plan: no $edge arrival at [get_full_name $object]"
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Size the crossings for the tile budgets
# The top times a path into or out of a tile through the tile's view, so a
# crossing may take more than the tile's budget for its group leaves it
# where the tile's own path is short: on one layout the BUFx3 that the
# repair after the tree put on a store_ready crossing stayed so, and the
# crossing needed 621.0 of the tile's 615 ps. Each group may take the
# tile's budget less the unit's budget and the derate on the top's tree
# ahead of the tiles, as the tile pin arrival check counts them
# (scripts/tile_pin_arrivals.tcl). Where a crossing comes within margin of
# that on the wires at hand, each buffer on it between the port buffer and
# the tile tries the SLVT cell of its size and of each larger size, and
# keeps the one that gives the crossing the least delay. A held buffer is
# sized too, since it only makes the crossing faster, and stays held.
# Returns the number of cells changed.
proc plan::crossing_delay {port input tile_pins} {
  set delay 0.0
  foreach pin $tile_pins {
    set arrival [plan::latest [get_pins $pin]]
    set here [expr {$input ? $arrival - [plan::latest $port] : [plan::latest $port] - $arrival}]
    set delay [expr {max($delay, $here)}]
  }
  return $delay
}

proc plan::size_crossings {block master_name grade_file margin} {
  source $grade_file
  set groups [list \
    [list {load_a_valid[*] load_b_valid[*]} [expr {$grade_tile_load_valid_input - 500}]] \
    [list {load_a_data[*] load_b_data[*]} [expr {$grade_tile_load_data_input - 500}]] \
    [list {store_ready[*]} [expr {$grade_tile_store_input - 500}]] \
    [list {load_a_ready[*] load_b_ready[*]} [expr {$grade_tile_load_output - 500}]] \
    [list {store_valid[*] store_data[*] store_mask[*]} [expr {$grade_tile_store_output - 450}]]]
  set latest_clock 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set latest_clock [expr {max($latest_clock, [get_property [get_pins [$inst getName]/clk] arrival_max_rise])}]
    }
  }
  set derate [expr {0.1 * $latest_clock}]
  set ladder {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f}
  set changed 0
  foreach group $groups {
    lassign $group patterns allowed
    set limit [expr {$allowed - $derate - $margin}]
    foreach port [get_ports $patterns] {
      set bterm [$block findBTerm [get_full_name $port]]
      lassign [plan::crossing $block $master_name $bterm] cells tile_pins
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      set delay [plan::crossing_delay $port $input $tile_pins]
      if {$delay <= $limit} {
        continue
      }
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size threshold]} {
          continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set best $master
        set best_delay $delay
        foreach larger [lrange $ladder [lsearch -exact $ladder $size] end] {
          set lib_cell [get_lib_cells -quiet */BUF${larger}_ASAP7_75t_SL]
          if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} {
            continue
          }
          replace_cell [$inst getName] [lindex $lib_cell 0]
          set here [plan::crossing_delay $port $input $tile_pins]
          if {$here < $best_delay} {
            set best [get_name [lindex $lib_cell 0]]
            set best_delay $here
          }
        }
        replace_cell [$inst getName] [lindex [get_lib_cells */$best] 0]
        $inst setDoNotTouch $held
        if {$best ne $master} {
          incr changed
          puts "plan: [get_full_name $port] crossing [format %.1f $delay] ps, limit [format %.1f $limit]: [$inst getName] $master to $best, [format %.1f $best_delay] ps"
          set delay $best_delay
        }
      }
      if {$delay > $limit} {
        puts "plan: [get_full_name $port] crossing [format %.1f $delay] ps over [format %.1f $limit] with every buffer at its best"
      }
    }
  }
  return $changed
}
