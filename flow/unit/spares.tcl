# Unit spare cells

source $::env(FLOW_DIR)/unit/plan.tcl
source $::env(FLOW_DIR)/unit/spare.tcl
set out $::env(UNIT_BUILD)
read_db $out/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Check the regions against the floorplan
set figures [plan::figures $out/floorplan.figures]
set row_height [dict get $figures row_height_um]
set site_width [dict get $figures site_width_um]
set spine_bottom [dict get $figures spine_bottom_um]
set spine_top [expr {$spine_bottom + [dict get $figures spine_um]}]
set regions [dict create control $::env(UNIT_SPARE_CONTROL) spine $::env(UNIT_SPARE_SPINE)]
set reaches [dict create control $::env(UNIT_SPARE_CONTROL_REACH) spine $::env(UNIT_SPARE_SPINE_REACH)]
foreach value [list 0 $spine_bottom [dict get $figures die_width_um] $spine_top] setting [dict get $regions spine] {
  if {abs($value - $setting) > 0.001} {
    error "spares: the spine is [join [dict get $regions spine] { }] um in the settings but $value in the floorplan"
  }
}
lassign [dict get $regions control] control_x0 control_y0 control_x1 control_y1
if {$control_x0 < 0 || $control_y0 < $spine_bottom || $control_x1 > [dict get $figures die_width_um] || $control_y1 > $spine_top} {
  error "spares: the control region [dict get $regions control] lies outside the spine"
}

# Keep the clusters out of the lane bands
# A band runs along each edge of the spine, one row in from the tiles.
set free_bottom [expr {$spine_bottom + $row_height + $::env(UNIT_LANE_BAND)}]
set free_top [expr {$spine_top - $row_height - $::env(UNIT_LANE_BAND)}]

# Note what is fixed on each row of the spine
# Taps and hard blockages are in the way. Each row maps to its orientation,
# its span and its taken spans, all in database units.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y < [ord::microns_to_dbu $free_bottom] || $y + [ord::microns_to_dbu $row_height] > [ord::microns_to_dbu $free_top]} {
    continue
  }
  set box [$row getBBox]
  dict set rows $y [dict create orient [$row getOrient] x0 [$box xMin] x1 [$box xMax] taken {}]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $rows [$box yMin]]} {
    dict set rows [$box yMin] taken [concat [dict get $rows [$box yMin] taken] [list [list [$box xMin] [$box xMax]]]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  dict for {y row} $rows {
    if {$y < [$box yMax] && $y + [ord::microns_to_dbu $row_height] > [$box yMin]} {
      dict set rows $y taken [concat [dict get $row taken] [list [list [$box xMin] [$box xMax]]]]
    }
  }
}

# Note every functional scan flop's scan enable net
set enable_sources {}
foreach inst [scan::flops $block] {
  set enable [[$inst findITerm SE] getNet]
  if {$enable ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend enable_sources [list $x $y $enable]
  }
}
if {[llength $enable_sources] == 0} {
  error "spares: no scan flop has a scan enable net"
}

# Place and connect each cluster
# Every input is tied low by the cluster's own tie cell. A flop takes its
# clock from the port before the tree is built, so the tree builder takes
# it as a sink, and its scan enable from the nearest functional flop, which
# keeps it on a leaf of the scan enable tree.
set table [list [join {name master x_um y_um orient clock} "\t"]]
set row_dbu [ord::microns_to_dbu $row_height]
set site_dbu [ord::microns_to_dbu $site_width]
set centres [dict create control {} spine {}]
set spare_area 0
set cell_count 0
set flop_count [dict create]
set largest_move 0
foreach cluster [spare::read_plan $::env(UNIT_SPARE_PLAN)] {
  dict with cluster {}
  if {![dict exists $regions $region]} {
    error "spares: cluster $name names the region $region, not one of [dict keys $regions]"
  }
  set clock_port [$block findBTerm $clock]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: cluster $name names the clock $clock, which is no connected port"
  }

  # Find the masters and the span
  set masters {}
  set width 0
  foreach master_name $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [spare::kind $master_name] eq ""} {
      error "spares: cluster $name lists $master_name, which is no spare cell of the libraries"
    }
    lappend masters $master
    incr width [$master getWidth]
  }
  if {[llength [lsearch -all $cells TIELO*]] != 1} {
    error "spares: cluster $name needs exactly one tie cell"
  }
  set place [spare::nearest_span $rows $width [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $row_dbu $site_dbu]
  if {[llength $place] == 0} {
    error "spares: no free row span holds cluster $name"
  }
  lassign $place cost place_x place_y
  set largest_move [expr {max($largest_move, $cost)}]
  set orient [dict get $rows $place_y orient]

  # Create the cells left to right
  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  set counts [dict create]
  set members {}
  foreach master $masters {
    set kind [spare::kind [$master getName]]
    if {$kind eq "tielo"} {
      set inst_name spare_${name}_tielo
    } else {
      set inst_name spare_${name}_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr counts $kind
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    incr place_x [$master getWidth]
    lappend members $inst
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    incr cell_count
  }
  dict set rows $place_y taken [concat [dict get $rows $place_y taken] [list [list [expr {$place_x - $width}] $place_x]]]

  # Tie the inputs and hang the flops on their clock
  set centre_x [expr {$place_x - $width / 2}]
  set centre_y [expr {$place_y + $row_dbu / 2}]
  set nearest_enable ""
  set nearest_distance 1e30
  foreach source $enable_sources {
    lassign $source source_x source_y enable
    set distance [expr {abs($source_x - $centre_x) + abs($source_y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest_enable $enable
    }
  }
  foreach inst $members {
    set kind [spare::kind [[$inst getMaster] getName]]
    if {$kind eq "tielo"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
    } elseif {$kind eq "flop"} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect [$clock_port getNet]
      [$inst findITerm SE] connect $nearest_enable
      dict incr flop_count $clock
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] inst_x inst_y
    lappend table [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns $inst_y] [$inst getOrient] [expr {$kind eq "flop" ? $clock : "-"}]]
  }
  $tie_net setDoNotTouch 1

  # Refuse a cluster outside its region
  set box [list [ord::dbu_to_microns [expr {$place_x - $width}]] [ord::dbu_to_microns $place_y] \
    [ord::dbu_to_microns $place_x] [ord::dbu_to_microns [expr {$place_y + $row_dbu}]]]
  lassign [dict get $regions $region] x0 y0 x1 y1
  set centre [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
  if {[lindex $centre 0] < $x0 || [lindex $centre 0] > $x1 || [lindex $centre 1] < $y0 || [lindex $centre 1] > $y1} {
    error "spares: cluster $name at [join $centre { }] um lies outside the $region region"
  }
  dict lappend centres $region $centre
  if {$region ne "spine"} {
    dict lappend centres spine $centre
  }
}
global_connect

# Refuse a row site beyond the reach of every cluster
foreach region {control spine} {
  lassign [spare::reach [dict get $centres $region] [dict get $regions $region] $row_height] distance x y
  puts [format "spares: every %s site within %.2f um of a cluster, the farthest at %.2f %.2f um, bound %s um" \
    $region $distance $x $y [dict get $reaches $region]]
  if {$distance > [dict get $reaches $region]} {
    error [format "spares: a %s site at %.2f %.2f um lies %.2f um from the nearest cluster" $region $x $y $distance]
  }
}

# Report the spares against the top's cells
set top_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr top_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set clusters [expr {[llength [dict get $centres spine]]}]
puts [format "spares: %d clusters, %d cells, %.1f um2, %.1f%% of the top's %.1f um2 of cells" \
  $clusters $cell_count [expr {$spare_area / pow([$block getDbUnitsPerMicron], 2)}] \
  [expr {100.0 * $spare_area / $top_area}] [expr {$top_area / pow([$block getDbUnitsPerMicron], 2)}]]
puts "spares: flops [join [lmap {clock count} $flop_count {format "%d on %s" $count $clock}] {, }]"
puts [format "spares: the farthest cluster stands %.3f um from its planned point" [ord::dbu_to_microns $largest_move]]

# Write the checkpoint and the table
# The self-test gives a folder of its own, so that a bad plan never
# overwrites the stage's results.
if {[info exists ::env(UNIT_SPARE_OUT)]} {
  set out $::env(UNIT_SPARE_OUT)
}
set file [open $out/spares.tsv w]
puts $file [join $table "\n"]
close $file
write_db $out/4_1_spares.odb
write_def $out/4_1_spares.def
