# Input slews at the tile pins of the routed unit

set groups $::env(SLEWS_GROUPS)
set step $::env(SLEWS_STEP)
set out $::env(SLEWS_OUT)
set spef $::env(SLEWS_SPEF)
set reference [expr {[info exists ::env(SLEWS_REFERENCE)] ? $::env(SLEWS_REFERENCE) : ""}]
puts "tile pin slews: [file tail $::env(SLEWS_ODB)] with [expr {$spef eq "" ? "global route's wires" : [file tail $spef]}] at SS"

# Read the unit at SS
foreach lib $::env(SLEWS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SLEWS_TILE_LIB)
read_db $::env(SLEWS_ODB)
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(SLEWS_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
}

# Estimate the wires of a global route checkpoint
# Without an extraction the routes that the checkpoint keeps give the
# wires, as the global route stage estimates them. A checkpoint without
# routes stops the measurement.
if {$spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SLEWS_SIGNAL_LAYERS) -clock $::env(SLEWS_CLOCK_LAYERS)
  if {![grt::have_routes]} {
    error "tile pin slews: [file tail $::env(SLEWS_ODB)] holds no global routes"
  }
  estimate_parasitics -global_routing
}

# Free the test controls
# The SDC holds test_mode, and scan_en unless SDC_SCAN_FREE is set. The
# router's timer gives a held net a nominal slew instead of its own, and
# the arcs that a held net disables would judge the top's buffers in one
# mode alone, so every control is freed for the measurement.
foreach port {test_mode scan_en} {
  unset_case_analysis [get_ports $port]
}

# Find the tile instances
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(SLEWS_TILE_MASTER)} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != $::env(SLEWS_TILE_COUNT)} {
  error "tile pin slews: [llength $tiles] instances of $::env(SLEWS_TILE_MASTER), $::env(SLEWS_TILE_COUNT) expected"
}
puts "tile pin slews: [llength $tiles] tiles, [join $tiles {, }]"

# Read one slew of a pin
proc pin_slew {pin edge} {
  set value [get_property $pin slew_max_$edge]
  if {![string is double -strict $value] || $value <= 0} {
    error "tile pin slews: cannot read the $edge slew of [get_full_name $pin]: '$value'"
  }
  return $value
}

# Take the worst of each group
# A group is a pattern of the tile's port names, and only input pins count.
set rows {}
foreach group $groups {
  set pins {}
  foreach tile $tiles {
    foreach pin [get_pins -quiet $tile/$group] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "tile pin slews: $group matches no input pin of the tiles"
  }
  set worst(rise) 0.0
  set worst(fall) 0.0
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [pin_slew $pin $edge]
      if {$value > $worst($edge)} {
        set worst($edge) $value
        set worst_pin($edge) [get_full_name $pin]
      }
    }
  }
  set bound_rise [expr {int(ceil($worst(rise) / $step)) * $step}]
  set bound_fall [expr {int(ceil($worst(fall) / $step)) * $step}]
  lappend rows [list $group [llength $pins] [format %.1f $worst(rise)] $worst_pin(rise) \
    [format %.1f $worst(fall)] $worst_pin(fall) $bound_rise $bound_fall]
  puts [format "tile pin slews: %-12s %4d pins, rise %6.1f ps (%s), fall %6.1f ps (%s), bound %d/%d ps" \
    $group [llength $pins] $worst(rise) $worst_pin(rise) $worst(fall) $worst_pin(fall) $bound_rise $bound_fall]
}

# Hold the slews to a reference table
# The reference gives the worst rise and fall of every group in ps, and a
# group that is missing from either side stops the check. A group's worst
# slew, the larger of its rise and fall, is held to the reference's, since
# a tile pin takes one transition limit for both edges.
if {$reference ne ""} {
  set bounds [dict create]
  set file [open $reference]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [string match "group\t*" $line]} {
      continue
    }
    lassign [split $line \t] group rise fall
    if {[llength [split $line \t]] < 3 || ![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "tile pin slews: $reference has a row that is no group, rise and fall: $line"
    }
    dict set bounds $group [list $rise $fall]
  }
  close $file
  if {[lsort [dict keys $bounds]] ne [lsort $groups]} {
    error "tile pin slews: $reference gives the groups [dict keys $bounds], the measurement $groups"
  }
  set failures 0
  set file [open $out.new w]
  puts $file "group\trise_ps\trise_reference_ps\tfall_ps\tfall_reference_ps\tworst_rise_pin\tworst_fall_pin"
  foreach row $rows {
    lassign $row group count rise rise_pin fall fall_pin
    lassign [dict get $bounds $group] rise_bound fall_bound
    puts $file [join [list $group $rise $rise_bound $fall $fall_bound $rise_pin $fall_pin] \t]
    set edge [expr {$rise >= $fall ? "rise" : "fall"}]
    set value [set $edge]
    set bound [expr {max($rise_bound, $fall_bound)}]
    if {$value > $bound} {
      puts [format "FAIL tile pin slews: %s worst slew %.1f ps (%s) at %s, over the reference %s ps" $group $value \
        $edge [set ${edge}_pin] $bound]
      incr failures
    } else {
      puts [format "tile pin slews: %-12s worst %6.1f ps (%s), reference %s ps, %+.1f ps; rise %.1f (%s), fall %.1f (%s)" \
        $group $value $edge $bound [expr {$value - $bound}] $rise $rise_bound $fall $fall_bound]
    }
  }
  close $file
  file rename -force $out.new $out
  if {$failures > 0} {
    error "tile pin slews: $failures slews over $reference"
  }
  puts "PASS tile pin slews: every group within $reference"
  exit 0
}

# Write the table
set file [open $out.new w]
puts $file "# Tile input slews from the routed unit"
puts $file "# generated by scripts/tile_pin_slews.tcl (make tile-pin-slews), do not edit"
puts $file "#"
puts $file "# Worst max transition at the input pins of [lindex $tiles 0] to [lindex $tiles end], at SS with the"
puts $file "# top's extraction [file tail $::env(SLEWS_SPEF)] of $::env(SLEWS_SOURCE), rounded up to $step ps."
puts $file "#"
puts $file [format "# %-12s %5s %10s %10s  %s" group pins "rise (ps)" "fall (ps)" "worst pins (rise, fall)"]
foreach row $rows {
  lassign $row group count rise rise_pin fall fall_pin
  puts $file [format "# %-12s %5d %10s %10s  %s, %s" $group $count $rise $fall $rise_pin $fall_pin]
}
puts $file ""
puts $file "# Bounds in ps: port pattern, rise, fall"
puts $file "set tile_input_slews {"
foreach row $rows {
  lassign $row group count rise rise_pin fall fall_pin bound_rise bound_fall
  puts $file [format "  %-12s %4d %4d" $group $bound_rise $bound_fall]
}
puts $file "}"
close $file
file rename -force $out.new $out
puts "tile pin slews: wrote $out"
