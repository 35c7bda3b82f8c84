# Setup slack of path classes

set level $::env(REACH_LEVEL)
set out $::env(REACH_OUT)
set tag "spare reach slack, $level"
puts "$tag: [file tail $::env(REACH_ODB)] with [file tail $::env(REACH_SPEF)] of $::env(REACH_SOURCE)"

# Read the routed level at SS
foreach lib $::env(REACH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(REACH_BLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(REACH_ODB)
read_spef $::env(REACH_SPEF)
set ::clock_tree_built 1

# Read the constraints as sign-off does
# Sign-off sources each SDC at the global level, so later files see the
# variables of earlier ones.
foreach sdc $::env(REACH_SDCS) {
  puts "$tag: reading $sdc"
  source $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(REACH_SPEF)
eval $::env(SIGNOFF_TIMER_HOOK)

set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "%s: worst setup slack %+.1f ps" $tag $worst]

# Find the data pins of a class's registers
# A pattern names register instances, and only their D pins count. Scan
# inputs are left out, because the functional mode holds scan_en low.
proc class_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "$::tag: $pattern matches no cell"
    }
    foreach cell $cells {
      set pin [get_pins -quiet [get_full_name $cell]/D]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "$::tag: [join $patterns] holds no register with a D pin"
  }
  return $pins
}

# Turn a start specification into -from arguments
# The start is any, a clock as clock:NAME, or register patterns.
proc class_from {start} {
  if {$start eq "any"} {
    return {}
  }
  if {[string match clock:* $start]} {
    return [list -from [get_clocks [string range $start 6 end]]]
  }
  set cells {}
  foreach pattern $start {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "$::tag: start pattern $pattern matches no cell"
    }
    lappend cells {*}$found
  }
  return [list -from $cells]
}

# Find the centre of the cell that holds a pin, in um
proc pin_place {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Time each class
# Every endpoint takes its worst path from the class's starts. An endpoint
# without such a path is counted, and a class without any timed endpoint
# stops the script.
set file [open $out w]
puts $file [join {class endpoint start launch capture slack_ps x_um y_um} "\t"]
set cells_file [open [file rootname $out].cells.tsv w]
puts $cells_file [join {class endpoint cell x_um y_um} "\t"]
foreach {name start ends} $::env(REACH_CLASSES) {
  set pins [class_pins $ends]
  set paths [find_timing_paths {*}[class_from $start] -to $pins -path_delay max \
    -group_path_count [expr {10 * [llength $pins]}] -endpoint_path_count 1]
  set timed {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[dict exists $timed $end_name]} {
      continue
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "$tag: cannot read the slack at $end_name in $name: '$slack'"
    }
    dict set timed $end_name $slack
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $file [join [list $name $end_name [get_full_name [get_property $path startpoint]] \
      [expr {$launch eq "" ? "none" : [get_full_name $launch]}] [get_full_name $capture] \
      [format %.1f $slack] {*}[lmap value [pin_place $end] {format %.3f $value}]] "\t"]

    # Note the cells on the path
    set seen {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $seen $cell]} {
        continue
      }
      dict set seen $cell 1
      puts $cells_file [join [list $name $end_name $cell {*}[lmap value [pin_place $pin] {format %.3f $value}]] "\t"]
    }
  }
  if {![dict size $timed]} {
    error "$tag: no timed endpoint in $name"
  }
  set slacks [lsort -real [dict values $timed]]
  puts [format "%s: %-24s %4d of %4d endpoints timed, worst %+.1f ps, median %+.1f ps" $tag $name \
    [dict size $timed] [llength $pins] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
}
close $cells_file
close $file
puts "$tag: wrote $out"
