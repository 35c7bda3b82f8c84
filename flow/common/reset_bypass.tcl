# Reset bypass

namespace eval bypass {}

# List the gates that a port reaches before the registers
# Returns a dict whose keys are the instance names.
proc bypass::port_cone {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "bypass: no port $port_name"
  }
  set reached [dict create]
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [dict exists $reached [$inst getName]]} {
        continue
      }
      dict set reached [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $reached
}

# Find the gates where the test control joins the raw reset
# Returns a list of {instance pins}, the pins being the gate's inputs that
# come from the reset's own cone and not from the test control's.
proc bypass::joins {block reset_port test_port} {
  set reset_cone [bypass::port_cone $block $reset_port]
  set test_cone [bypass::port_cone $block $test_port]
  set found {}
  dict for {name reached} $reset_cone {
    if {![dict exists $test_cone $name]} {
      continue
    }
    set pins {}
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set from_reset 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $reset_port} {
          set from_reset 1
        }
      }
      foreach driver [$net getITerms] {
        set driver_name [[$driver getInst] getName]
        if {[$driver isOutputSignal] && [dict exists $reset_cone $driver_name] && ![dict exists $test_cone $driver_name]} {
          set from_reset 1
        }
      }
      if {$from_reset} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    if {[llength $pins] > 0} {
      lappend found [list $inst $pins]
    }
  }
  return $found
}

# Trace a net back through buffers and inverters
# Returns the first net that something else drives, and whether the way
# there inverts.
proc bypass::source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] kind]} {
      return [list [$net getName] $inverted]
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Tabulate a gate's output over the values of its source nets
# ties is a dict of input pins held at a constant.
proc bypass::truth_table {function inputs sources ties} {
  set table {}
  set count [llength $sources]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set expression $function
    foreach input $inputs {
      lassign $input pin source inverted
      if {[dict exists $ties $pin]} {
        set value [dict get $ties $pin]
      } else {
        set value [expr {(($row >> [lsearch -exact $sources $source]) & 1) ^ $inverted}]
      }
      regsub -all "\\m$pin\\M" $expression $value expression
    }
    lappend table [expr [string map {* " && " + " || " ! " !"} $expression]]
  }
  return $table
}

# Drop the reset's redundant terms from the bypass
# Synthesis builds the bypass so that its output is known whenever both
# arms agree, and adds the product of the reset and the synchronizer's
# output. With test_mode held at 0 that product changes nothing, but it
# leaves the raw reset a path around the synchronizer, which a crossing
# check reads as an unsynchronized reset. Each reset input of the joining
# gates is tied where the gate's function stays the same, and the gate must
# then be deaf to the reset while the test control is 0. Later repairs keep
# the gate and its ties as they are.
proc bypass::drop_reset_terms {block reset_port test_port tie_high tie_low} {
  set db [$block getDataBase]
  set tied 0
  set test_net [[$block findBTerm $test_port] getNet]
  set reset_net [[$block findBTerm $reset_port] getNet]
  foreach join [bypass::joins $block $reset_port $test_port] {
    lassign $join inst reset_pins
    set master [[$inst getMaster] getName]

    # Describe the gate by its source nets
    set output ""
    set inputs {}
    set sources {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
        continue
      }
      lassign [bypass::source [$iterm getNet]] source inverted
      lappend inputs [list [[$iterm getMTerm] getName] $source $inverted]
      if {$source ni $sources} {
        lappend sources $source
      }
    }
    set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
    if {$function eq ""} {
      error "bypass: no function for $master/$output"
    }
    set reference [bypass::truth_table $function $inputs $sources {}]

    # Tie each reset input whose tie keeps the function
    set ties {}
    foreach pin $reset_pins {
      foreach value {1 0} {
        set trial [dict merge $ties [dict create $pin $value]]
        if {[bypass::truth_table $function $inputs $sources $trial] eq $reference} {
          set ties $trial
          break
        }
      }
    }

    # Refuse a gate that still hears the reset while the test control is 0
    set test_index [lsearch -exact $sources [lindex [bypass::source $test_net] 0]]
    set reset_index [lsearch -exact $sources [lindex [bypass::source $reset_net] 0]]
    if {$test_index < 0 || $reset_index < 0} {
      error "bypass: [$inst getName] does not take $reset_port and $test_port as sources"
    }
    set table [bypass::truth_table $function $inputs $sources $ties]
    for {set row 0} {$row < [llength $table]} {incr row} {
      set other [expr {$row ^ (1 << $reset_index)}]
      if {!(($row >> $test_index) & 1) && [lindex $table $row] != [lindex $table $other]} {
        error "bypass: [$inst getName] ($master) passes $reset_port while $test_port is 0"
      }
    }

    # Wire the ties
    dict for {pin value} $ties {
      set tie_master [$db findMaster [expr {$value ? [lindex $tie_high 0] : [lindex $tie_low 0]}]]
      set tie_pin [expr {$value ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
      set name "[$inst getName]_${pin}"
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set net [odb::dbNet_create $block ${name}_tied]
      [$tie findITerm $tie_pin] connect $net
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      $tie setDoNotTouch 1
      puts "bypass: [$inst getName] ($master) $pin tied to $value"
      incr tied
    }
    if {[dict size $ties] > 0} {
      $inst setDoNotTouch 1
    }
  }
  return $tied
}
