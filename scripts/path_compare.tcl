# Path of a tile instance against the tile alone

lassign $argv tile_report flat_report instance table
if {$table eq ""} {
  puts stderr "usage: path_compare.tcl TILE_REPORT FLAT_REPORT INSTANCE TABLE"
  exit 2
}

set real {-?[0-9]+\.[0-9]+}
set point_line "^\\s*(?:(\[0-9\]+)\\s+($real)\\s+)?($real)\\s+($real)\\s+($real) (\[v^\]) (\\S+) \\((\\S+)\\)$"
set edge_line "^\\s*($real)\\s+($real)\\s+clock \\S+ \\((?:rise|fall) edge\\)$"
set figure_line "^\\s*(?:($real)\\s+)?($real)\\s+(\\S.*\\S)$"
set slack_line "^\\s*($real)\\s+slack \\((?:MET|VIOLATED)\\)$"
set figure_names {
  "clock source latency" source_latency
  "clock network delay (propagated)" network_delay
  "clock network delay (ideal)" network_delay
  "data arrival time" arrival
  "data required time" required
  "clock uncertainty" uncertainty
  "clock reconvergence pessimism" crpr
  "library setup time" setup
  "input external delay" input_delay
  "output external delay" output_delay
  max_delay max_delay
}

# Read a path report written with input pins, slew, load and fanout
# Returns {points figures}. A point is {section pin edge cell load slew delay
# arrival}, where the section is the launch clock, data or capture clock,
# and a port of the design has the cell "port". The data begin at the
# startpoint's first pin with a load. The figures are the lines without a
# pin, each at its first appearance. Every line must be read, and the report
# must hold exactly one path.
proc read_report {path} {
  global point_line edge_line figure_line slack_line figure_names
  if {![file exists $path]} {
    error "path compare: $path is missing"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set section clock
  set start ""
  set points {}
  set figures [dict create]
  set paths 0
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\s+\(.*\)$} $line]
        || [regexp {^(Endpoint|Path Group|Path Type): } $line]
        || [regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      incr paths
    } elseif {[regexp $point_line $line -> fanout load slew delay arrival edge pin cell]} {
      if {$section eq "clock" && $load ne "" && ($pin eq $start || [string first $start/ $pin] == 0)} {
        set section data
      }
      lappend points [list $section $pin $edge [expr {$cell in {in out} ? "port" : $cell}] $load $slew $delay $arrival]
    } elseif {[regexp $edge_line $line]} {
      continue
    } elseif {[regexp $slack_line $line -> slack]} {
      dict set figures slack $slack
    } elseif {[regexp $figure_line $line -> delay time name] && [dict exists $figure_names $name]} {
      set key [dict get $figure_names $name]
      if {![dict exists $figures $key]} {
        dict set figures $key [expr {$delay eq "" ? $time : $delay}]
      }
      if {$key eq "arrival"} {
        set section capture
      }
    } elseif {[regexp {^No paths found} $line]} {
      error "path compare: $path holds no path"
    } else {
      error "path compare: cannot read line $number of $path: '$line'"
    }
  }
  if {$paths != 1} {
    error "path compare: $path holds $paths paths, one expected"
  }
  foreach key {arrival required slack} {
    if {![dict exists $figures $key]} {
      error "path compare: $path gives no $key"
    }
  }
  return [list $points $figures]
}

# Take the difference of two figures, flat less tile alone
proc difference {tile flat} {
  if {$tile eq "" || $flat eq ""} {
    return ""
  }
  return [format %.2f [expr {$flat - $tile}]]
}

puts "path compare: $tile_report against $flat_report in $instance"
lassign [read_report $tile_report] tile_points tile_figures
lassign [read_report $flat_report] flat_points flat_figures

# Sort the points by level
# Flat, the tile's pins lose the instance's name, so that both views name
# them alike. The tile's ports are points of the tile alone only, and the
# top's pins of the flat view only.
set tile_own [lsearch -all -inline -not -index 3 $tile_points port]
set tile_ports [lsearch -all -inline -index 3 $tile_points port]
set flat_own {}
set flat_top 0
foreach point $flat_points {
  set pin [lindex $point 1]
  if {[string first $instance/ $pin] == 0} {
    lappend flat_own [lreplace $point 1 1 [string range $pin [string length $instance/] end]]
  } else {
    incr flat_top
  }
}

# Pair the tile's pins of both views
# Both must pass the same pins with the same edges in each section.
set tile_keys [lmap point $tile_own {lrange $point 0 2}]
set flat_keys [lmap point $flat_own {lrange $point 0 2}]
if {$tile_keys ne $flat_keys} {
  set at 0
  while {[lindex $tile_keys $at] eq [lindex $flat_keys $at]} {
    incr at
  }
  error "path compare: the views part at point [expr {$at + 1}], tile alone '[lindex $tile_keys $at]',\
    flat '[lindex $flat_keys $at]'"
}
puts [format "path compare: %d points of the tile in both views, %d of the top, %d tile ports" \
  [llength $tile_own] $flat_top [llength $tile_ports]]

# Take the clock arrivals at the startpoint and endpoint
# The capture less the launch arrival, with the pessimism given back, is
# what the clock leaves the data in each view.
proc clock_figures {points figures} {
  set launch [lindex [lsearch -all -inline -index 0 $points clock] end 7]
  set capture [lindex [lsearch -all -inline -index 0 $points capture] end 7]
  if {$launch eq "" || $capture eq ""} {
    return $figures
  }
  set crpr [expr {[dict exists $figures crpr] ? [dict get $figures crpr] : 0}]
  dict set figures launch_clock $launch
  dict set figures capture_clock $capture
  dict set figures clock_span [format %.2f [expr {$capture - $launch + $crpr}]]
  return $figures
}
set tile_figures [clock_figures $tile_points $tile_figures]
set flat_figures [clock_figures $flat_points $flat_figures]

# Write the table in the flat path's order
# A port of the tile fills the tile's columns alone, just before the
# tile's first pin of its section, and a pin of the top the flat ones alone.
set output [open $table.new w]
puts $output [join {section pin edge cell tile_slew_ps flat_slew_ps tile_load_ff flat_load_ff tile_delay_ps
  flat_delay_ps delay_difference_ps tile_arrival_ps flat_arrival_ps} \t]
set changed {}
set next 0
foreach point $flat_points {
  lassign $point section pin edge cell flat_load flat_slew flat_delay flat_arrival
  if {[string first $instance/ $pin] != 0} {
    puts $output [join [list $section $pin $edge $cell "" $flat_slew "" $flat_load "" $flat_delay "" "" $flat_arrival] \t]
    continue
  }
  foreach port [lsearch -all -inline -index 0 $tile_ports $section] {
    lassign $port - port_pin port_edge - port_load port_slew port_delay port_arrival
    puts $output [join [list $section $port_pin $port_edge port $port_slew "" $port_load "" $port_delay "" "" \
      $port_arrival ""] \t]
  }
  set tile_ports [lsearch -all -inline -not -index 0 $tile_ports $section]
  lassign [lindex $tile_own $next] - pin - - tile_load tile_slew tile_delay tile_arrival
  incr next
  set change [difference $tile_delay $flat_delay]
  puts $output [join [list $section $pin $edge $cell $tile_slew $flat_slew $tile_load $flat_load $tile_delay \
    $flat_delay $change $tile_arrival $flat_arrival] \t]
  if {abs($change) >= 0.5 || abs([difference $tile_slew $flat_slew]) >= 0.5} {
    lappend changed [list $section $pin $edge $tile_slew $flat_slew $tile_delay $flat_delay $change]
  }
}
set keys {launch_clock capture_clock crpr clock_span arrival uncertainty setup required slack}
foreach key $keys {
  set tile_value [expr {[dict exists $tile_figures $key] ? [dict get $tile_figures $key] : ""}]
  set flat_value [expr {[dict exists $flat_figures $key] ? [dict get $flat_figures $key] : ""}]
  puts $output [join [list figure $key "" "" "" "" "" "" $tile_value $flat_value \
    [difference $tile_value $flat_value] "" ""] \t]
}
close $output
file rename -force $table.new $table

# Show the tile's pins whose delay or slew changed by half a picosecond or more
puts [format "  %-8s %-44s %4s %16s %16s %8s" section pin edge "slew tile/flat" "delay tile/flat" change]
foreach row $changed {
  lassign $row section pin edge tile_slew flat_slew tile_delay flat_delay change
  puts [format "  %-8s %-44s %4s %8s%8s %8s%8s %8s" $section $pin $edge $tile_slew $flat_slew \
    $tile_delay $flat_delay $change]
}
foreach key $keys {
  set tile_value [expr {[dict exists $tile_figures $key] ? [dict get $tile_figures $key] : "none"}]
  set flat_value [expr {[dict exists $flat_figures $key] ? [dict get $flat_figures $key] : "none"}]
  puts [format "path compare: %-14s tile alone %9s ps, flat %9s ps" $key $tile_value $flat_value]
}
puts "path compare: wrote $table"
