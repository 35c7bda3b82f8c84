# Clock tree check of a routed block

source [file join [file dirname [info script]] clock_slew_limits.tcl]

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

# Take the clock slew limits from the constraints
# Every clock that is checked must have one.
set slew_limits [clock_slew_limits $::env(CHECK_SDC)]
foreach clock_port $::env(CHECK_CLOCK_PORTS) {
  if {![dict exists $slew_limits $clock_port]} {
    error "clock check: $::env(CHECK_SDC) sets no clock slew limit on $clock_port"
  }
}

# Walk a clock network from its port
# Buffers and inverters pass the clock on, and so does a clock gate from CLK
# to GCLK. Every other sequential cell is a register, and a hardened block's
# clock pin ends the walk, since the block's own check covers its tree.
# Returns the tree pins, register pins, clock gate pins and block pins.
proc clock_network {block clock_port} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    error "clock check: no port $clock_port"
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  set tree_pins {}
  set register_pins {}
  set gate_pins {}
  set block_pins {}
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
      if {[$master isBlock]} {
        lappend block_pins $pin_name
      } elseif {[string match "ICG*" [$master getName]]} {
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
  return [list $tree_pins $register_pins $gate_pins $block_pins]
}

# Clock arrival at a pin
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

# Measure each clock
set report [open $::env(CHECK_OUT) w]
puts $report "clock\tmode\tcorner\tregisters\tclock_gates\tblock_pins\ttree_pins\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\tskew_limit_ps\tworst_slew_ps\tslew_limit_ps\tworst_slew_pin"
set failures 0
foreach clock_port $::env(CHECK_CLOCK_PORTS) {
  lassign [clock_network $block $clock_port] tree_pins register_pins gate_pins block_pins
  puts "clock check: $clock_port reaches [llength $register_pins] registers, [llength $gate_pins] clock gates, [llength $block_pins] block clock pins, [llength $tree_pins] tree pins"
  if {[llength $register_pins] == 0} {
    error "clock check: no register on $clock_port"
  }

  # Measure the arrival at each register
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
  puts [format "clock check: %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock_port $earliest $latest $mean $skew]
  puts "clock check: $clock_port earliest $earliest_pin, latest $latest_pin"
  foreach {kind pins} [list "clock gates" $gate_pins "block clock pins" $block_pins] {
    if {[llength $pins] > 0} {
      set times [lsort -real [lmap pin_name $pins {arrival $pin_name}]]
      puts [format "clock check: %s %s at %.1f to %.1f ps" $clock_port $kind [lindex $times 0] [lindex $times end]]
    }
  }

  # Read the slew at every pin of the tree
  set slew_limit [dict get $slew_limits $clock_port]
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
    if {$slew > $slew_limit} {
      lappend over [list $slew $pin_name]
    }
  }
  set over [lsort -real -decreasing -index 0 $over]
  puts [format "clock check: %s worst slew %.1f ps at %s, limit %s ps" $clock_port $worst_slew $worst_slew_pin $slew_limit]

  # Record the figures
  puts $report [format "%s\t%s\t%s\t%d\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%.1f\t%s\t%s" $clock_port $mode $corner \
    [llength $register_pins] [llength $gate_pins] [llength $block_pins] [llength $tree_pins] $earliest $mean $latest \
    $skew $::env(CHECK_SKEW_LIMIT) $worst_slew $slew_limit $worst_slew_pin]

  # Judge against the limits
  if {$skew > $::env(CHECK_SKEW_LIMIT)} {
    puts [format "FAIL skew: %s %.1f ps in %s mode at %s, limit %s ps" $clock_port $skew $mode $corner $::env(CHECK_SKEW_LIMIT)]
    incr failures
  } else {
    puts [format "PASS skew: %s %.1f ps in %s mode at %s, limit %s ps" $clock_port $skew $mode $corner $::env(CHECK_SKEW_LIMIT)]
  }
  if {[llength $over] > 0} {
    set worst_pins [lmap entry [lrange $over 0 4] {format "%s %.1f" [lindex $entry 1] [lindex $entry 0]}]
    puts "FAIL clock slew: $clock_port has [llength $over] tree pins over $slew_limit ps in $mode mode at $corner, [join $worst_pins {, }]"
    incr failures
  } else {
    puts "PASS clock slew: $clock_port has [llength $tree_pins] tree pins within $slew_limit ps in $mode mode at $corner"
  }
}
close $report
if {$failures > 0} {
  error "clock check: $failures limits missed in $mode mode at $corner"
}
