# Input slew charges of the tile

set mode $::env(CHARGES_MODE)
set corner $::env(CHARGES_CORNER)
set phase $::env(CHARGES_PHASE)
set groups $::env(CHARGES_GROUPS)
set untimed_patterns $::env(CHARGES_UNTIMED)
set step $::env(CHARGES_STEP)
set tag "tile slew charges, $mode $corner"
puts "$tag: $phase with [file tail $::env(CHARGES_SPEF)] of $::env(CHARGES_SOURCE)"

# Read the routed tile
foreach lib $::env(CHARGES_LIBS) {
  read_liberty $lib
}
read_db $::env(CHARGES_ODB)
read_spef $::env(CHARGES_SPEF)
set ::clock_tree_built 1

# Read the constraints as sign-off does
# Sign-off sources each SDC at the global level, so later files see the
# variables of earlier ones ($outside and the grade's budgets). read_sdc
# would keep them local to itself.
foreach sdc $::env(CHARGES_SDCS) {
  puts "$tag: reading $sdc"
  source $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CHARGES_SPEF)
if {[llength $outside] > 2} {
  puts "$tag: budgets against [get_full_name [lindex $outside end]]"
}
source $::env(CHARGES_SLEWS)

# Find the input ports of each group
set names_of {}
set all_ports {}
foreach group $groups {
  set names {}
  foreach port [get_ports -quiet $group] {
    if {[get_property $port direction] eq "input"} {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "$tag: $group matches no input port of the tile"
  }
  dict set names_of $group $names
  lappend all_ports {*}$names
}

# Mark the ports that case analysis leaves without paths
set untimed {}
foreach pattern $untimed_patterns {
  set found 0
  foreach name $all_ports {
    if {[string match $pattern $name]} {
      dict set untimed $name 1
      set found 1
    }
  }
  if {!$found} {
    error "$tag: the untimed pattern $pattern matches no port of the groups"
  }
}

# Read the worst setup slack from a port
proc port_slack {name edge} {
  global tag
  set paths [find_timing_paths -${edge}_from [get_ports $name] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "$tag: cannot read the $edge slack from $name: '$slack'"
  }
  return $slack
}

# Take every port's slack on both edges
# A port that case analysis holds off must have no path, and every other
# port must have one, so that a lost path cannot pass as a small charge.
proc port_slacks {label} {
  global tag all_ports untimed
  set slacks {}
  foreach name $all_ports {
    foreach edge {rise fall} {
      set slack [port_slack $name $edge]
      if {[dict exists $untimed $name]} {
        if {$slack ne ""} {
          error "$tag: $name is listed as untimed, but has a $edge path with $slack ps ($label)"
        }
      } elseif {$slack eq ""} {
        error "$tag: no $edge path from $name ($label)"
      } else {
        dict set slacks $name $edge $slack
      }
    }
  }
  puts "$tag: $label, [dict size $slacks] timed ports"
  return $slacks
}

# Give each port the slew bounds of its group in the table
proc port_bounds {name} {
  global tag tile_input_slews
  foreach {pattern rise fall} $tile_input_slews {
    if {[string match $pattern $name]} {
      return [list $rise $fall]
    }
  }
  error "$tag: no group of $::env(CHARGES_SLEWS) covers $name"
}

# Assign the slews behind the ports
# The pins behind the port take the unit's edges in the max analysis, while
# the port keeps the driver's slew and delay.
proc assign_slews {} {
  global all_ports
  foreach name $all_ports {
    lassign [port_bounds $name] rise fall
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set_assigned_transition -max -rise $rise $loads
    set_assigned_transition -max -fall $fall $loads
  }
}

# Report one group
proc group_line {group cells} {
  set line [format %-14s $group]
  foreach cell $cells {
    append line [format " %8s" $cell]
  }
  return $line
}

# Measure: the cost of the slews on each port, and each group's charge
if {$phase eq "measure"} {
  set before [port_slacks "driver slews"]
  assign_slews
  set assigned [port_slacks "slews assigned"]

  # Write every port's slacks for the check
  set file [open $::env(CHARGES_TABLE).new w]
  dict for {name edges} $before {
    dict for {edge slack} $edges {
      puts $file [join [list $name $edge $slack [dict get $assigned $name $edge]] \t]
    }
  }
  close $file
  file rename -force $::env(CHARGES_TABLE).new $::env(CHARGES_TABLE)

  # Charge each group its worst cost
  # CHARGES_EARLIER names the charges of the same mode at another corner,
  # and a group keeps the larger of the two, so that the table covers every
  # corner that sign-off times.
  set earlier {}
  if {[info exists ::env(CHARGES_EARLIER)] && $::env(CHARGES_EARLIER) ne ""} {
    source $::env(CHARGES_EARLIER)
    if {![info exists tile_slew_charges($mode)]} {
      error "$tag: $::env(CHARGES_EARLIER) holds no charges of $mode"
    }
    set earlier $tile_slew_charges($mode)
    unset tile_slew_charges
  }
  set rows {}
  puts "$tag: [group_line group {ports timed cost before assigned charge}]"
  foreach group $groups {
    set timed 0
    set cost 0.0
    set worst_before ""
    set worst_assigned ""
    foreach name [dict get $names_of $group] {
      if {![dict exists $before $name]} continue
      incr timed
      foreach edge {rise fall} {
        set was [dict get $before $name $edge]
        set now [dict get $assigned $name $edge]
        set cost [expr {max($cost, $was - $now)}]
        if {$worst_before eq "" || $was < $worst_before} { set worst_before $was }
        if {$worst_assigned eq "" || $now < $worst_assigned} { set worst_assigned $now }
      }
    }
    set charge [expr {int(ceil($cost / $step - 1e-9)) * $step}]
    if {[dict exists $earlier $group] && [dict get $earlier $group] > $charge} {
      set charge [dict get $earlier $group]
    }
    if {$timed} {
      set cells [list [llength [dict get $names_of $group]] $timed [format %.1f $cost] \
        [format %.1f $worst_before] [format %.1f $worst_assigned] $charge]
    } else {
      set cells [list [llength [dict get $names_of $group]] 0 - - - $charge]
    }
    lappend rows [list $group $cells $charge]
    puts "$tag: [group_line $group $cells]"
  }

  # Write the charges of the mode
  if {[info exists ::env(CHARGES_OUT)]} {
    set file [open $::env(CHARGES_OUT).new w]
    puts $file "# $mode: worst setup slack from the group at $corner, in ps, with the driver's"
    puts $file "# slews and with the slews of [file tail $::env(CHARGES_SLEWS)] assigned behind the"
    puts $file "# ports, and the worst loss on one port rounded up to $step ps. A group with no"
    puts $file "# timed port is held off by case analysis and charged 0."
    if {[dict size $earlier]} {
      puts $file "# Each charge is the larger of this and the charge at the corner before:"
      puts $file "# [join [lmap {group charge} $earlier {format {%s %s} $group $charge}] {, }]."
    }
    puts $file "# [group_line group {ports timed cost before assigned charge}]"
    foreach row $rows {
      lassign $row group cells
      puts $file "# [group_line $group $cells]"
    }
    puts $file "set tile_slew_charges($mode) {"
    foreach row $rows {
      lassign $row group cells charge
      puts $file [format "  %-14s %3d" $group $charge]
    }
    puts $file "}"
    close $file
    file rename -force $::env(CHARGES_OUT).new $::env(CHARGES_OUT)
    puts "$tag: wrote $::env(CHARGES_OUT)"
  }
  exit 0
}

# Check: the charged slack from each group is no better than the assigned
if {$phase ne "check"} {
  error "$tag: unknown phase $phase"
}
set assigned {}
set file [open $::env(CHARGES_TABLE)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name edge was now
  dict set assigned $name $edge $now
}
close $file
set charged [port_slacks "charges"]
set failed 0
puts "$tag: [group_line group {ports timed assigned charged}]"
foreach group $groups {
  set timed 0
  set worst_assigned ""
  set worst_charged ""
  foreach name [dict get $names_of $group] {
    if {![dict exists $charged $name]} continue
    incr timed
    foreach edge {rise fall} {
      if {![dict exists $assigned $name $edge]} {
        error "$tag: $::env(CHARGES_TABLE) has no $edge slack of $name"
      }
      set now [dict get $assigned $name $edge]
      set slack [dict get $charged $name $edge]
      if {$worst_assigned eq "" || $now < $worst_assigned} { set worst_assigned $now }
      if {$worst_charged eq "" || $slack < $worst_charged} { set worst_charged $slack }
      if {$slack > $now + 0.05} {
        puts "$tag: $name $edge has [format %.1f $slack] ps charged against [format %.1f $now] ps assigned"
        set failed 1
      }
    }
  }
  if {$timed} {
    set cells [list [llength [dict get $names_of $group]] $timed \
      [format %.1f $worst_assigned] [format %.1f $worst_charged]]
  } else {
    set cells [list [llength [dict get $names_of $group]] 0 - -]
  }
  puts "$tag: [group_line $group $cells]"
}
if {$failed} {
  error "$tag: the charges time some ports more easily than the assigned slews"
}
puts "$tag: every charged slack is at or below the assigned one"
