# Worst hold slack by path class

namespace eval hold_class {}

# Read the class list
# Each row gives a class, its start and end kinds, the views that must time
# it, and its floors in the level's own view and in flat timing.
proc hold_class::read_list {path} {
  set file [open $path]
  set classes {}
  set header {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      if {$header ne {class start end views own_floor_ps flat_floor_ps}} {
        error "hold classes: $path has the header '$header'"
      }
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "hold classes: $path has a row of [llength $fields] fields: $line"
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend classes $row
  }
  close $file
  if {[llength $classes] == 0} {
    error "hold classes: $path lists no class"
  }
  return $classes
}

# Find the objects of one side of a class
# A start is a port, a register or a tile; an end is a port, a data pin of
# a register or clock gate (SI and SE stand apart, and register:PIN takes
# the pins of that name alone), or a tile. In flat timing the tiles' own
# registers stand for the tiles. Given an instance, a port is that
# instance's pin of the name.
proc hold_class::side {kind side registers gates tiles {instance ""}} {
  if {[string match "port:*" $kind]} {
    set direction [expr {$side eq "start" ? "input" : "output"}]
    set pattern [string range $kind 5 end]
    if {$instance eq ""} {
      set objects [get_ports -quiet $pattern]
    } else {
      set objects [get_pins -quiet $instance/$pattern]
    }
    set ports {}
    foreach port $objects {
      if {[get_property $port direction] eq $direction} {
        lappend ports $port
      }
    }
    return $ports
  }
  if {$kind eq "tile"} {
    return $tiles
  }
  if {![regexp {^register(?::(\w+))?$} $kind -> pin_name]} {
    error "hold classes: no kind $kind"
  }
  if {$side eq "start"} {
    if {$pin_name ne ""} {
      error "hold classes: $kind cannot start a path"
    }
    return $registers
  }
  set pins {}
  foreach pin [get_pins -of_objects [concat $registers $gates] -filter "direction == input"] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {$pin_name eq "" ? $name ni {SI SE} : $name eq $pin_name} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the worst hold path of one class
# Returns the slack, start and end, or nothing where no path is timed.
# Within an instance a path enters or leaves through the instance's pins.
proc hold_class::worst {class view mode registers gates tiles scene {instance ""}} {
  set name [dict get $class class]
  set starts [side [dict get $class start] start $registers $gates $tiles $instance]
  set ends [side [dict get $class end] end $registers $gates $tiles $instance]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    set where [expr {$instance eq "" ? "" : " of $instance"}]
    error "hold classes: $name matches [llength $starts] starts and [llength $ends] ends$where in the $view view, $mode mode"
  }
  set from -from
  set to -to
  if {$instance ne ""} {
    if {[string match "port:*" [dict get $class start]]} {
      set from -through
    }
    if {[string match "port:*" [dict get $class end]]} {
      set to -through
    }
  }
  set worst {}
  foreach path [find_timing_paths $from $starts $to $ends -path_delay min {*}$scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ([llength $worst] == 0 || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Write the class table of one view and mode
# Every class that names the view must have a timed path, since a blank
# would read as a pass. scene is empty or -scene and a name. Given a dict
# of instances, each holding its registers and gates, a class takes the
# worst of its paths in every instance.
proc hold_class::table {classes view mode registers gates tiles scene out {instances {}}} {
  set file [open $out.new w]
  puts $file "class\tmode\tview\tslack_ps\tstart\tend"
  set count 0
  foreach class $classes {
    set name [dict get $class class]
    if {$view ni [split [dict get $class views] ,]} {
      continue
    }
    if {[catch {
      if {[dict size $instances] == 0} {
        set worst [worst $class $view $mode $registers $gates $tiles $scene]
      } else {
        set worst {}
        dict for {instance cells} $instances {
          set found [worst $class $view $mode [dict get $cells registers] [dict get $cells gates] {} $scene $instance]
          if {[llength $found] > 0 && ([llength $worst] == 0 || [lindex $found 0] < [lindex $worst 0])} {
            set worst $found
          }
        }
      }
    } message]} {
      close $file
      error $message
    }
    if {[llength $worst] == 0} {
      close $file
      error "hold classes: $name matches no timed path in the $view view, $mode mode"
    }
    lassign $worst slack start end
    puts $file [join [list $name $mode $view [format %.1f $slack] $start $end] \t]
    puts [format "hold classes: %-24s %-5s %-5s %7.1f ps  %s -> %s" $name $view $mode $slack $start $end]
    incr count
  }
  close $file
  file rename -force $out.new $out
  puts "hold classes: $count classes in the $view view, $mode mode, written to $out"
}

# Name the kind of a path's start or end
# A register end is named by its pin, as register:D or register:SI.
proc hold_class::kind {pin side names} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list port $name]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $names tile $cell]} {
    return tile
  }
  if {![dict exists $names register $cell]} {
    return [list other $name]
  }
  return [expr {$side eq "end" ? "register:[get_property $pin lib_pin_name]" : "register"}]
}

# Check that the classes cover every hold end
# The worst path of every end must fall in a class of the view, so that no
# end is left without a margin.
proc hold_class::cover {classes view registers gates tiles scene} {
  set names [dict create tile {} register {}]
  foreach cell $tiles {
    dict set names tile [get_full_name $cell] 1
  }
  foreach cell [concat $registers $gates] {
    dict set names register [get_full_name $cell] 1
  }
  set kinds {}
  foreach class $classes {
    if {$view in [split [dict get $class views] ,]} {
      lappend kinds [list [dict get $class start] [dict get $class end]]
    }
  }
  set ends 0
  set missed {}
  foreach path [find_timing_paths -path_delay min {*}$scene -group_path_count 1000000 -endpoint_path_count 1] {
    incr ends
    set start [kind [get_property $path startpoint] start $names]
    set end [kind [get_property $path endpoint] end $names]
    set found 0
    foreach pair $kinds {
      if {[matches [lindex $pair 0] $start] && [matches [lindex $pair 1] $end]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend missed "[join $start { }] -> [join $end { }]"
    }
  }
  if {[llength $missed] > 0} {
    error "hold classes: [llength $missed] of $ends ends in the $view view fall in no class, such as\
      [join [lrange [lsort -unique $missed] 0 4] {, }]"
  }
  puts "hold classes: the worst paths of all $ends hold ends fall in the classes of the $view view"
}

# Match a kind of a class with the kind of a pin
# A plain register end takes every data pin but SI and SE.
proc hold_class::matches {pattern kind} {
  if {[string match "port:*" $pattern]} {
    return [expr {[lindex $kind 0] eq "port" && [string match [string range $pattern 5 end] [lindex $kind 1]]}]
  }
  if {$pattern eq "register" && [string match "register:*" $kind]} {
    return [expr {[string range $kind 9 end] ni {SI SE}}]
  }
  return [expr {$pattern eq $kind}]
}
