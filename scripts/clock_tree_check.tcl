# Clock tree check of a routed block

# Read the layout at one corner in one mode
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
puts "clock check: $mode mode at $corner"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Take the clock slew limit from the constraints
# Only a set_max_transition on the clock path sets one, and a line of that
# command that cannot be read fails the check.
set slew_limit ""
set sdc [open $::env(CHECK_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $line -> slew_limit]} {
      error "clock check: cannot read the slew limit in '$line'"
    }
  }
}
close $sdc

# Walk the clock network from the clock port
# Buffers and inverters pass the clock on, and so does a clock gate from CLK
# to GCLK. Every other sequential cell is a register.
set clock_port $::env(CHECK_CLOCK_PORT)
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL"} {
  error "clock check: no port $clock_port"
}
set nets [list [$bterm getNet]]
set seen [dict create]
set tree_pins {}
set register_pins {}
set gate_pins {}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend tree_pins $pin_name
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match "ICG*" [$master getName]]} {
      lappend gate_pins $pin_name
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[$master isSequential]} {
      lappend register_pins $pin_name
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      error "clock check: the clock reaches $pin_name of [$master getName], which the check cannot follow"
    }
  }
}
puts "clock check: [llength $register_pins] registers, [llength $gate_pins] clock gates, [llength $tree_pins] tree pins"
if {[llength $register_pins] == 0} {
  error "clock check: no register on $clock_port"
}

# Measure the arrival at each register
# An arrival is taken midway between its early and late values, as the port
# budgets take it, so that the derates do not count as skew.
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock check: $pin_name has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}
set arrivals {}
foreach pin_name $register_pins {
  lappend arrivals [list [arrival $pin_name] $pin_name]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]
set gate_arrivals [lsort -real [lmap pin_name $gate_pins {arrival $pin_name}]]
puts [format "clock check: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $earliest $latest $mean $skew]
puts "clock check: earliest $earliest_pin, latest $latest_pin"
if {[llength $gate_arrivals] > 0} {
  puts [format "clock check: clock gates at %.1f to %.1f ps" [lindex $gate_arrivals 0] [lindex $gate_arrivals end]]
}

# Read the slew at every pin of the tree
set worst_slew 0.0
set worst_slew_pin ""
set over {}
foreach pin_name $tree_pins {
  set slew [get_property [get_pins $pin_name] slew_max]
  if {![string is double -strict $slew]} {
    error "clock check: no slew at $pin_name"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $pin_name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend over [format "%s %.1f" $pin_name $slew]
  }
}
puts [format "clock check: worst clock slew %.1f ps at %s, limit %s" $worst_slew $worst_slew_pin \
  [expr {$slew_limit eq "" ? "none" : "$slew_limit ps"}]]

# Record the figures
set report [open $::env(CHECK_OUT) w]
puts $report "mode\tcorner\tregisters\tclock_gates\ttree_pins\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\tskew_limit_ps\tworst_slew_ps\tslew_limit_ps\tworst_slew_pin"
puts $report [format "%s\t%s\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%.1f\t%s\t%s" $mode $corner \
  [llength $register_pins] [llength $gate_pins] [llength $tree_pins] $earliest $mean $latest $skew \
  $::env(CHECK_SKEW_LIMIT) $worst_slew [expr {$slew_limit eq "" ? "none" : $slew_limit}] $worst_slew_pin]
close $report

# Judge against the limits
set failures 0
if {$skew > $::env(CHECK_SKEW_LIMIT)} {
  puts [format "FAIL skew: %.1f ps in %s mode at %s, limit %s ps" $skew $mode $corner $::env(CHECK_SKEW_LIMIT)]
  incr failures
} else {
  puts [format "PASS skew: %.1f ps in %s mode at %s, limit %s ps" $skew $mode $corner $::env(CHECK_SKEW_LIMIT)]
}
if {$slew_limit ne ""} {
  if {[llength $over] > 0} {
    puts "FAIL clock slew: [llength $over] tree pins over $slew_limit ps, [lrange $over 0 4]"
    incr failures
  } else {
    puts "PASS clock slew: [llength $tree_pins] tree pins within $slew_limit ps"
  }
}
if {$failures > 0} {
  error "clock check: $failures limits missed in $mode mode at $corner"
}
