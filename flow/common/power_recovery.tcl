# Sizing recovery for power

source $::env(FLOW_DIR)/common/thresholds.tcl

# Worst slack of the paths through a cell and into its data pins
# A register's own setup and hold checks end at its data pins, and paths
# through a gate leave by its outputs. Returns a large value where no path
# is timed.
proc recovery_slack {cell delay scene sequential} {
  set worst [slack_through $cell $delay $scene]
  set ends [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $ends] && $sequential} {
    foreach path [find_timing_paths -to $ends -path_delay $delay -scene $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Worst slew at a cell's outputs at the slow corner
proc recovery_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# The cells that a recovered cell may become
# Each is the cell's own function at a smaller or equal size and a slower or
# equal threshold, the smallest and slowest first. A size is the number
# after x in the name, with p for a decimal point. With same_size, only the
# threshold changes, which keeps the cell's outline and pins.
proc recovery_choices {master same_size} {
  if {![regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function size flag threshold]} {
    return {}
  }
  set rank {R 0 L 1 SL 2}
  set own_size [string map {p .} $size]
  set choices {}
  foreach lib_cell [get_lib_cells ${function}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if {![regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> other_function other_size other_flag other_threshold]} {
      continue
    }
    if {$other_function ne $function || [get_property $lib_cell dont_use]} {
      continue
    }
    set value [string map {p .} $other_size]
    if {$value > $own_size || [dict get $rank $other_threshold] > [dict get $rank $threshold] || $name eq $master} {
      continue
    }
    if {$same_size && ($other_size ne $size || $other_flag ne $flag)} {
      continue
    }
    lappend choices [list $name $value [dict get $rank $other_threshold]]
  }
  return [lmap choice [lsort -real -index 1 [lsort -integer -index 2 $choices]] { lindex $choice 0 }]
}

# The cells whose slack a class of end registers counts on
# Returns a dict of the end registers and every gate in their fan-in, back
# to the registers and ports that start their paths. Clock nets are not
# followed.
proc recovery_cone {patterns} {
  set cone [dict create]
  set todo {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        # A database read from DEF keeps the escapes of bus indices
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
      }
      if {$inst eq "NULL"} {
        error "power recovery: no instance [get_full_name $cell]"
      }
      dict set cone [$inst getName] 1
      lappend todo $inst
    }
  }
  if {![dict size $cone]} {
    error "power recovery: no end register matches $patterns"
  }
  while {[llength $todo]} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isClocked]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $cone [$source getName]]} {
          continue
        }
        dict set cone [$source getName] 1
        # A register starts the paths; a gate passes them on
        if {![[$source getMaster] isSequential]} {
          lappend todo $source
        }
      }
    }
  }
  return $cone
}

# Recover power by sizing
# A cell is made smaller or slower where every path through it, at SS and
# after the change, keeps at least keep_ps of setup slack, its outputs keep
# their slew under slew_ps, and hold at the fast corner keeps hold_ps or
# what it had. A cell whose worst path is already under keep_ps is left as
# it is, so no slack is spent on ends below that figure. Cells whose names
# match skip_pattern, functions that match skip_functions and the cells of
# the held cone stay. With same_size, only thresholds change. With a dense
# box (x0 y0 x1 y1 in um) and dense_keep_ps above 0, cells in the box keep
# dense_keep_ps instead. Returns the count of cells changed.
proc recover_power_by_sizing {stage keep_ps slew_ps hold_ps skip_pattern skip_functions held {same_size 0} \
  {dense_box {}} {dense_keep_ps 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set changed 0
  set tried 0
  set kinds [dict create]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [regexp $skip_pattern [$inst getName]] \
      || [dict exists $held [$inst getName]]} {
      continue
    }
    set master_name [$master getName]
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> function] || [regexp $skip_functions $function]} {
      continue
    }
    set choices [recovery_choices $master_name $same_size]
    if {![llength $choices]} {
      continue
    }
    # Larger cells first, since they save the most
    # A cell in the dense region is reached by its spares at the shorter
    # distance, so it keeps the lower figure there
    set keep $keep_ps
    if {[llength $dense_box] && $dense_keep_ps > 0} {
      lassign [$inst getLocation] x y
      lassign [lmap value $dense_box { expr {$value * $dbu} }] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set keep $dense_keep_ps
      }
    }
    lappend candidates [list [$inst getName] $master_name $choices [expr {[$master getWidth] * [$master getHeight]}] \
      [$master isSequential] $keep]
  }
  foreach candidate [lsort -integer -decreasing -index 3 $candidates] {
    lassign $candidate name master choices area sequential cell_keep
    set cell [get_cells $name]
    set setup_before [recovery_slack $cell max slow $sequential]
    if {$setup_before < $cell_keep} {
      continue
    }
    incr tried
    set hold_before [recovery_slack $cell min fast $sequential]
    set hold_floor [expr {min($hold_before, $hold_ps)}]
    foreach choice $choices {
      replace_cell $name $choice
      if {[recovery_slack $cell max slow $sequential] >= $cell_keep && [recovery_slew $cell] <= $slew_ps \
        && [recovery_slack $cell min fast $sequential] >= $hold_floor} {
        incr changed
        regexp {^(.*?)x} $master -> function
        dict incr kinds $function
        break
      }
      replace_cell $name $master
    }
  }
  set summary [lmap {function count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { string cat $function " " $count }]
  puts [format "%s: power recovery changed %d of %d cells with %.0f ps or more (%.0f ps in the dense region) (%s)" \
    $stage $changed $tried $keep_ps [expr {[llength $dense_box] && $dense_keep_ps > 0 ? $dense_keep_ps : $keep_ps}] \
    [join [lrange $summary 0 11] ", "]]
  return $changed
}

