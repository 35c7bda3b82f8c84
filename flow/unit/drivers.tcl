# Load data crossing drivers
#
# Each load data crossing is one net: the port buffer under the unit's pin
# drives the tile pin across the tile on M7, and no repair buffer joins it.
# The repair's buffers on these crossings (BUFx12f, placed in the strips
# beside the port buffers) drew about twice the internal power of the port
# buffer that they served, and each loaded it with its own 2.4 fF input.
# Instead the port buffer itself is sized, crossing by crossing, to the
# smallest cell of a ladder that keeps the slew at the tile pin within the
# tile's input slew table less a margin. The nets are held from the first
# repair on, so no later repair buffers them, and the port buffers stay
# held as every crossing cell is (plan::hold_crossings).

namespace eval drivers {}

# Read a tile input slew table
# Rows are a group pattern of tile pin names, a rise and a fall bound in
# ps. Returns a list of {pattern rise fall}.
proc drivers::read_slews {path} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [string match "group\t*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]} {
      close $file
      error "drivers: $path has a row that is no group, rise and fall: $line"
    }
    lappend rows $fields
  }
  close $file
  if {[llength $rows] == 0} {
    error "drivers: $path gives no groups"
  }
  return $rows
}

# The bounds of one tile pin from the table
# The pin's port name, without the instance, must match a group.
proc drivers::bounds {table port_name} {
  foreach row $table {
    lassign $row pattern rise fall
    if {[string match $pattern $port_name]} {
      return [list $rise $fall]
    }
  }
  error "drivers: no group of the slew table matches the tile pin $port_name"
}

# The driven crossings
# Each port whose name matches the pattern reaches the tiles through a
# chain of single buffers, the port buffer last (a hold buffer may stand
# ahead of it on the port's own net), and the port buffer's output net
# reaches tile pins and nothing else. Returns a list of
# {port buffer net tile_pins}, with odb objects and tile pin names.
proc drivers::crossings {block master_name pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      error "drivers: [$bterm getName] is no input"
    }
    set net [$bterm getNet]
    set buffer "NULL"
    set tile_pins {}
    for {set step 0} {[llength $tile_pins] == 0} {incr step} {
      if {$step > 8} {
        error "drivers: the crossing of [$bterm getName] runs through more than 8 cells"
      }
      set sinks {}
      set tiles {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $master_name} {
          lappend tiles "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
          lappend sinks $inst
        }
      }
      if {[llength $tiles] > 0} {
        if {$buffer eq "NULL" || [llength $sinks] > 0} {
          error "drivers: the net [$net getName] of [$bterm getName] reaches [llength $tiles] tile pins and [llength $sinks] cells[expr {$buffer eq "NULL" ? ", with no buffer ahead" : ""}]"
        }
        set tile_pins $tiles
        break
      }
      if {[llength $sinks] != 1 || ![regexp {^(BUF|HB)} [[[lindex $sinks 0] getMaster] getName]]} {
        error "drivers: the net [$net getName] of [$bterm getName] meets [llength $sinks] cells, not one buffer"
      }
      set buffer [lindex $sinks 0]
      set next "NULL"
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set next [$iterm getNet]
        }
      }
      if {$next eq "NULL"} {
        error "drivers: the buffer [$buffer getName] of [$bterm getName] drives no net"
      }
      set net $next
    }
    lappend found [list $bterm $buffer $net $tile_pins]
  }
  if {[llength $found] == 0} {
    error "drivers: no port matches $pattern"
  }
  return $found
}

# Hold the crossing nets
# Repair neither buffers nor splits a held net. Returns the number newly held.
proc drivers::hold {crossings} {
  set held 0
  foreach crossing $crossings {
    set net [lindex $crossing 2]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  return $held
}

# The worst excess of a crossing's tile pin slews over their bounds
# Each tile pin's rise and fall slew is held to its group's bound less the
# margin. Returns the largest excess in ps (negative while all are within).
proc drivers::excess {crossing table margin} {
  set worst ""
  foreach name [lindex $crossing 3] {
    set pin [get_pins $name]
    lassign [drivers::bounds $table [lindex [split $name /] end]] rise fall
    foreach edge {rise fall} bound [list $rise $fall] {
      set value [get_property $pin slew_max_$edge]
      if {![string is double -strict $value] || $value <= 0} {
        error "drivers: cannot read the $edge slew of $name: '$value'"
      }
      set over [expr {$value - ($bound - $margin)}]
      if {$worst eq "" || $over > $worst} {
        set worst $over
      }
    }
  }
  return $worst
}

# Size the drivers
# Each crossing's port buffer takes the first cell of the ladder, from its
# present size up (or from the ladder's foot where shrink is 1), that keeps
# its tile pins within the table less the margin; a crossing that no cell
# brings within keeps the ladder's top and is reported. The buffer keeps
# its hold. Returns {changed over}: the buffers changed and the crossings
# left over their bounds.
proc drivers::size {crossings table margin ladder shrink stage} {
  set changed 0
  set over 0
  set sizes [dict create]
  foreach crossing $crossings {
    lassign $crossing bterm buffer
    set master [[$buffer getMaster] getName]
    set start [lsearch -exact $ladder $master]
    if {$start < 0} {
      error "drivers: the buffer [$buffer getName] of [$bterm getName] is $master, not on the ladder $ladder"
    }
    if {$shrink} {
      set start 0
    }
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set chosen ""
    foreach candidate [lrange $ladder $start end] {
      if {[[$buffer getMaster] getName] ne $candidate} {
        replace_cell [$buffer getName] [lindex [get_lib_cells */$candidate] 0]
      }
      set excess [drivers::excess $crossing $table $margin]
      if {$excess <= 0} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex $ladder end]
      incr over
      puts [format "drivers: %s: %s over its bound by %.1f ps at %s" $stage [$bterm getName] $excess $chosen]
    }
    $buffer setDoNotTouch $held
    if {$chosen ne $master} {
      incr changed
    }
    dict incr sizes $chosen
  }
  set counts {}
  foreach candidate $ladder {
    if {[dict exists $sizes $candidate]} {
      lappend counts "$candidate [dict get $sizes $candidate]"
    }
  }
  puts "drivers: $stage: [llength $crossings] crossings, [join $counts {, }]"
  return [list $changed $over]
}
