# Mean clock arrival over the whole unit

# Read a clock pin's arrival at one corner, midway between early and late
proc unit_clock_arrival {clock pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "at_unit_mean_arrival: no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Find the register nearest the unit's mean clock arrival
# In the top's own timing each tile is a block, so at_mean_arrival takes the
# top's registers alone. Flat timing takes every register of the unit, and
# the tiles hold most of them, so at FF its mean lies about 11 ps ahead of
# the top's. Here each tile instance stands for its registers at the
# arrival at its clock pin plus the tile's own mean insertion. tiles gives,
# for each of SS, TT and FF, the tile's register count and mean insertion
# in ps. The result has the words of at_mean_arrival.
proc at_unit_mean_arrival {clock tile_master tiles} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }

  # Propagate the clocks over estimated wires
  # The layout stages read the constraints before they propagate the clocks
  # and estimate the wires. Without wires the top's registers would lie
  # about 65 ps early at FF against the tiles' own insertion, which is
  # measured with wires, so a layout session estimates them here first.
  # A sign-off session has read its extracted wires already.
  set_propagated_clock [all_clocks]
  set layout 0
  foreach scene [sta::scenes] {
    if {[$scene name] in {slow typical fast}} {
      set layout 1
    }
  }
  if {$layout} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }

  # Name the corners of the session
  # A layout session has its own corner names, and a sign-off session
  # holds one corner, which SIGNOFF_CORNER names.
  set corners {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[dict exists {slow SS typical TT fast FF} $name]} {
      dict set corners $name [dict get {slow SS typical TT fast FF} $name]
    } elseif {[llength [sta::scenes]] == 1 && [info exists ::env(SIGNOFF_CORNER)]} {
      dict set corners $name $::env(SIGNOFF_CORNER)
    } else {
      error "at_unit_mean_arrival: no kit corner for the session's corner $name"
    }
  }

  # Take the top's registers and the tiles' clock pins
  # Clock gates and the tile instances are no registers of the tree. A
  # tile's clock pin has the name of the clock.
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $tile_master} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend registers $pin
    }
  }
  set tile_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $tile_master" *] -filter "name == $clock"]
  if {[llength $registers] == 0 || [llength $tile_pins] == 0} {
    error "at_unit_mean_arrival: [llength $registers] top registers and [llength $tile_pins] tile clock pins on $clock"
  }

  # Average over every register of the unit at each corner
  set arrivals [dict create]
  set means [dict create]
  dict for {corner kit} $corners {
    if {![dict exists $tiles $kit]} {
      error "at_unit_mean_arrival: no tile insertion at $kit"
    }
    lassign [dict get $tiles $kit] tile_registers insertion
    set sum 0.0
    foreach pin $registers {
      set time [unit_clock_arrival $clock $pin $corner]
      dict set arrivals $corner [get_full_name $pin] $time
      set sum [expr {$sum + $time}]
    }
    set top_mean [expr {$sum / [llength $registers]}]
    foreach pin $tile_pins {
      set sum [expr {$sum + $tile_registers * ([unit_clock_arrival $clock $pin $corner] + $insertion)}]
    }
    set count [expr {[llength $registers] + $tile_registers * [llength $tile_pins]}]
    dict set means $corner [expr {$sum / $count}]
    puts [format "unit mean arrival: %s at %s, %.1f ps over %d registers, %.1f ps over the top's %d" \
      $clock $kit [dict get $means $corner] $count $top_mean [llength $registers]]
  }

  # Choose the register nearest the mean at every corner
  set ranked {}
  foreach pin $registers {
    set name [get_full_name $pin]
    set off 0.0
    dict for {corner mean} $means {
      set off [expr {max($off, abs([dict get $arrivals $corner $name] - $mean))}]
    }
    lappend ranked [list $off $name $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  puts [format "unit mean arrival: %s counts from %s, at most %.1f ps off the mean" $clock $name $off]
  return [list -clock $clock -reference_pin $pin]
}

# Order two port references by arrival
# Hold budgets are ordered at the fast corner and setup budgets at the slow
# one, or at the session's only corner. Returns the earlier reference first.
# Before the tree neither names a register, and the order is as given.
proc references_by_arrival {clock first second side} {
  if {![dict exists $first -reference_pin] || ![dict exists $second -reference_pin]} {
    return [list $first $second]
  }
  set first_pin [dict get $first -reference_pin]
  set second_pin [dict get $second -reference_pin]
  set wanted [dict get {hold fast setup slow} $side]
  set names [lmap scene [sta::scenes] {$scene name}]
  if {$wanted in $names} {
    set scene $wanted
  } elseif {[llength $names] == 1} {
    set scene [lindex $names 0]
  } else {
    error "references_by_arrival: no $wanted corner among $names"
  }
  set first_time [unit_clock_arrival $clock $first_pin $scene]
  set second_time [unit_clock_arrival $clock $second_pin $scene]
  puts [format "port references: %s %s at %s, %s at %.1f ps and %s at %.1f ps" $clock $side $scene \
    [get_full_name $first_pin] $first_time [get_full_name $second_pin] $second_time]
  if {$second_time < $first_time} {
    return [list $second $first]
  }
  return [list $first $second]
}
