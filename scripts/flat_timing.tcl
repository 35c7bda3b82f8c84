# Flat timing across the hierarchy

source [file join [file dirname [info script]] clock_slew_limits.tcl]
source [file join [file dirname [info script]] hold_class_table.tcl]

# Read the settings
set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_master $::env(FLAT_TILE_MASTER)
if {$view ni {flat liberty}} {
  error "flat timing: no view $view, only flat or liberty"
}
puts "flat timing: $view view, $mode mode at $corner"

# Read the cells and both levels
# The flat view reads the tile's routed netlist, the liberty view the
# tile's timing view of this corner in its place.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$view eq "flat"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
} else {
  read_liberty $::env(FLAT_TILE_LIB)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $tile_master} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
  error "flat timing: [llength $tiles] instances of $tile_master, $::env(FLAT_TILE_COUNT) expected"
}

# Read the parasitics and the constraints against the tree
# Each tile instance takes the tile's own extracted wires under its path.
# The wires are read ahead of the constraints, whose port budgets pick the
# register nearest the mean clock arrival as they are read, and again
# after them, because a load that the constraints set is timed wrongly
# until then.
proc read_parasitics {view tiles} {
  read_spef $::env(FLAT_TOP_SPEF)
  if {$view eq "flat"} {
    foreach tile $tiles {
      read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
  }
}
read_parasitics $view $tiles
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $view $tiles

# Report the slack
with_output_to_variable slack_report {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}
foreach {key pattern} {setup_wns_ps {worst slack max (\S+)} hold_wns_ps {worst slack min (\S+)}
    setup_tns_ps {tns max (\S+)} hold_tns_ps {tns min (\S+)}} {
  if {![regexp $pattern $slack_report -> value] || ![string is double -strict $value]} {
    error "flat timing: cannot read $key in the slack report: $slack_report"
  }
  set figure($key) $value
}
puts [format "flat timing: setup %s ps worst, %s ps total, hold %s ps worst, %s ps total" \
  $figure(setup_wns_ps) $figure(setup_tns_ps) $figure(hold_wns_ps) $figure(hold_tns_ps)]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(FLAT_OUT).hold.rpt

# Sort the registers by level
# In the liberty view a tile instance is itself the register.
set tile_registers [dict create]
foreach tile $tiles {
  dict set tile_registers $tile {}
}
set top_registers {}
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  set owner ""
  foreach tile $tiles {
    if {$name eq $tile || [string match "$tile/*" $name]} {
      set owner $tile
      break
    }
  }
  if {$owner eq ""} {
    lappend top_registers $register
  } else {
    dict lappend tile_registers $owner $register
  }
}
set all_tile_registers [concat {*}[dict values $tile_registers]]
puts "flat timing: [llength $top_registers] top registers, [llength $all_tile_registers] in the tiles"

# Write the hold slack of the top's path classes
# Only when FLAT_CLASSES_OUT names a table. The tiles' own registers stand
# for the tiles, so a class names the flat view only when a tile's own
# paths cannot fall in it.
if {[info exists ::env(FLAT_CLASSES_OUT)] && $::env(FLAT_CLASSES_OUT) ne ""} {
  if {$view ne "flat"} {
    error "flat timing: the class table needs the flat view"
  }
  set top_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  hold_class::table [hold_class::read_list $::env(FLAT_CLASSES_LIST)] flat $mode $top_registers $top_gates \
    $all_tile_registers {} $::env(FLAT_CLASSES_OUT)
}

# Write the hold slack of the tile's path classes
# Only when FLAT_TILE_CLASSES_OUT names a table. A class takes its worst
# path in any tile instance, and a port class the paths through that
# instance's pins.
if {[info exists ::env(FLAT_TILE_CLASSES_OUT)] && $::env(FLAT_TILE_CLASSES_OUT) ne ""} {
  if {$view ne "flat"} {
    error "flat timing: the tile's class table needs the flat view"
  }
  set instances [dict create]
  foreach tile $tiles {
    dict set instances $tile registers [dict get $tile_registers $tile]
    dict set instances $tile gates [get_cells -quiet -filter "ref_name =~ ICG*" $tile/*]
  }
  hold_class::table [hold_class::read_list $::env(FLAT_TILE_CLASSES_LIST)] flat $mode {} {} {} {} \
    $::env(FLAT_TILE_CLASSES_OUT) $instances
}

# Time the paths by where they start and end
# A class without paths is recorded as none.
proc worst_slack {from to delay} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return none
  }
  set worst none
  foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
}
proc lowest {values} {
  set numbers [lsearch -all -inline -not $values none]
  return [expr {[llength $numbers] == 0 ? "none" : [tcl::mathfunc::min {*}$numbers]}]
}
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]
set classes {}
foreach delay {max min} {
  dict set classes top_to_top $delay [worst_slack $top_starts $top_ends $delay]
  dict set classes top_to_tile $delay [worst_slack $top_starts $all_tile_registers $delay]
  dict set classes tile_to_top $delay [worst_slack $all_tile_registers $top_ends $delay]
  set within {}
  set between {}
  foreach tile $tiles {
    set own [dict get $tile_registers $tile]
    set others {}
    foreach other $tiles {
      if {$other ne $tile} {
        lappend others {*}[dict get $tile_registers $other]
      }
    }
    lappend within [worst_slack $own $own $delay]
    lappend between [worst_slack $own $others $delay]
  }
  dict set classes within_tile $delay [lowest $within]
  dict set classes tile_to_tile $delay [lowest $between]
}
dict for {class slacks} $classes {
  puts [format "flat timing: %-12s setup %s ps, hold %s ps" $class \
    [dict get $slacks max] [dict get $slacks min]]
}

# Time each tile instance
# An instance's figure is the worst path that starts or ends on one of its
# registers, so the tile is judged in every place the top puts it.
set all_starts [concat $top_starts $all_tile_registers]
set all_ends [concat $top_ends $all_tile_registers]
set instances [dict create]
foreach tile $tiles {
  set own [dict get $tile_registers $tile]
  foreach delay {max min} {
    dict set instances $tile $delay [lowest [list [worst_slack $all_starts $own $delay] \
      [worst_slack $own $all_ends $delay]]]
  }
  puts [format "flat timing: instance %-9s setup %s ps, hold %s ps" $tile \
    [dict get $instances $tile max] [dict get $instances $tile min]]
}

# Walk a clock tree from its port
# Buffers and inverters pass the clock on, and so does a clock gate from
# its clock input to GCLK; a tile's pin leads into the tile. Returns the
# tree's pins and its register clock pins.
proc clock_tree {port_name} {
  set nets [list [get_nets -of_objects [get_ports $port_name]]]
  set seen [dict create]
  set tree_pins {}
  set register_pins {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        lappend nets [get_nets [get_full_name $pin]]
        continue
      }
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      if {[string match "ICG*" $reference]} {
        set gated [get_pins [get_full_name $cell]/GCLK]
        lappend tree_pins $gated
        lappend nets [get_nets -of_objects $gated]
      } elseif {[get_property $pin is_register_clock]} {
        lappend register_pins $pin
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $reference]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree_pins $output
          lappend nets [get_nets -of_objects $output]
        }
      } else {
        error "flat timing: $port_name reaches [get_full_name $pin] of $reference, which the walk cannot follow"
      }
    }
  }
  return [list $tree_pins $register_pins]
}

# Clock arrival at a pin, midway between its early and late values
# This is how the port budgets take an arrival, so that the derates do not
# count as skew.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat timing: [get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

# Spread of a list of arrivals: {count early mean late skew}
proc spread {arrivals} {
  if {[llength $arrivals] == 0} {
    return {0 none none none none}
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  return [list [llength $arrivals] $early $mean $late [expr {$late - $early}]]
}

# Measure skew, insertion and slew on the flat trees
# Every register counts, the tiles' own included, so only the flat view
# gives these figures. Every tree pin, the tiles' own included, is held to
# the clock slew limit that the SDC sets for its clock, and each clock that
# is measured must have one.
set skews {}
set failures {}
if {$view eq "flat"} {
  set slew_limits [clock_slew_limits $::env(FLAT_SDC)]
  foreach port $::env(FLAT_CLOCK_PORTS) {
    if {![dict exists $slew_limits $port]} {
      error "flat timing: $::env(FLAT_SDC) sets no clock slew limit on $port"
    }
  }
  foreach port $::env(FLAT_CLOCK_PORTS) {
    lassign [clock_tree $port] tree_pins register_pins
    if {[llength $register_pins] == 0} {
      error "flat timing: no register on $port"
    }
    set by_level [dict create top {}]
    foreach tile $tiles {
      dict set by_level $tile {}
    }
    foreach pin $register_pins {
      set name [get_full_name $pin]
      set level top
      foreach tile $tiles {
        if {[string match "$tile/*" $name]} {
          set level $tile
          break
        }
      }
      dict lappend by_level $level [arrival $pin]
    }
    set slew_limit [dict get $slew_limits $port]
    set worst_slew 0.0
    set worst_slew_pin ""
    set over {}
    foreach pin $tree_pins {
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "flat timing: no slew at [get_full_name $pin]"
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    set unit [spread [concat {*}[dict values $by_level]]]
    dict set skews $port unit $unit
    dict set skews $port slew [list $worst_slew $worst_slew_pin [llength $tree_pins] $slew_limit [llength $over]]
    lassign $unit count early mean late skew
    puts [format "flat timing: %s reaches %d registers at %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $port $count $early $late $mean $skew]
    puts [format "flat timing: %s worst slew %.1f ps at %s over %d tree pins, limit %s ps" $port $worst_slew \
      $worst_slew_pin [llength $tree_pins] $slew_limit]
    if {[llength $over] > 0} {
      set worst_pins [lmap entry [lrange [lsort -real -decreasing -index 0 $over] 0 4] \
        {format "%s %.1f" [lindex $entry 1] [lindex $entry 0]}]
      lappend failures [format "clock slew: %s has %d tree pins over %s ps, %s" $port [llength $over] $slew_limit \
        [join $worst_pins {, }]]
    }
    if {$skew > $::env(FLAT_UNIT_SKEW_LIMIT)} {
      lappend failures [format "skew: %s %.1f ps across the unit, limit %s ps" $port $skew $::env(FLAT_UNIT_SKEW_LIMIT)]
    }
    dict for {level arrivals} $by_level {
      if {[llength $arrivals] == 0} {
        continue
      }
      set levels [spread $arrivals]
      dict set skews $port $level $levels
      lassign $levels count early mean late skew
      puts [format "flat timing: %s in %s, %d registers at %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $port $level $count $early $late $mean $skew]
      if {$level ne "top" && $skew > $::env(FLAT_TILE_SKEW_LIMIT)} {
        lappend failures [format "skew: %s %.1f ps within %s, limit %s ps" $port $skew $level $::env(FLAT_TILE_SKEW_LIMIT)]
      }
    }
  }
}

# Record the figures
set report [open $::env(FLAT_OUT).tsv w]
puts $report "figure\tvalue"
foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
  puts $report "$key\t$figure($key)"
}
dict for {class slacks} $classes {
  puts $report "${class}_setup_ps\t[dict get $slacks max]"
  puts $report "${class}_hold_ps\t[dict get $slacks min]"
}
dict for {tile slacks} $instances {
  puts $report "instance_${tile}_setup_ps\t[dict get $slacks max]"
  puts $report "instance_${tile}_hold_ps\t[dict get $slacks min]"
}
dict for {port levels} $skews {
  dict for {level values} $levels {
    if {$level eq "slew"} {
      lassign $values slew pin count limit over
      puts $report "${port}_worst_slew_ps\t[format %.1f $slew]"
      puts $report "${port}_slew_limit_ps\t$limit"
      puts $report "${port}_slew_pins_over\t$over"
      continue
    }
    lassign $values count early mean late skew
    foreach key {count early mean late skew} {
      set value [set $key]
      puts $report "${port}_${level}_${key}\t[expr {[string is double -strict $value] && $key ne "count" ? [format %.1f $value] : $value}]"
    }
  }
}
close $report

# Judge the slack and the skew
if {$figure(setup_wns_ps) < 0} {
  lappend failures "setup: $figure(setup_wns_ps) ps worst in $mode mode at $corner"
}
if {$figure(hold_wns_ps) < 0} {
  lappend failures "hold: $figure(hold_wns_ps) ps worst in $mode mode at $corner"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "flat timing: [llength $failures] limits missed in the $view view, $mode mode at $corner"
}
puts "PASS flat timing: $view view, $mode mode at $corner"
