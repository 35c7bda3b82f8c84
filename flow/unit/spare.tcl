# Spare cell procedures

source $::env(FLOW_DIR)/common/scan.tcl

namespace eval spare {}

# Name the kind of a spare master
# Returns an empty string for a master that no cluster may hold.
proc spare::kind {master_name} {
  foreach {prefix kind} {NAND2 nand2 NOR2 nor2 INV inv BUF buf AOI22 aoi22 OAI22 oai22
      XOR2 xor2 XNOR2 xnor2 SDFH flop TIELO tielo} {
    if {[string match "${prefix}x*" $master_name]} {
      return $kind
    }
  }
  return ""
}

# Read a tab-separated table with a fixed header
# Returns the rows as lists of fields.
proc spare::read_rows {path header} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  if {[lindex $lines 0] ne [join $header "\t"]} {
    error "spare: $path does not start with the header [join $header { }]"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      error "spare: $path has a line of [llength $fields] fields: $line"
    }
    lappend rows $fields
  }
  if {[llength $rows] == 0} {
    error "spare: $path lists nothing"
  }
  return $rows
}

# Read the cluster plan
# Returns one dict a cluster, in the order of the plan.
proc spare::read_plan {path} {
  set clusters {}
  set names {}
  foreach row [spare::read_rows $path {cluster x_um y_um region clock cells}] {
    lassign $row name x y region clock cells
    if {![regexp {^c[0-9]{2,3}$} $name] || $name in $names} {
      error "spare: $path names a cluster $name, which is malformed or listed twice"
    }
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      error "spare: cluster $name of $path has no numeric place"
    }
    lappend names $name
    lappend clusters [dict create name $name x $x y $y region $region clock $clock cells [split $cells ,]]
  }
  return $clusters
}

# Read the table of spare instances
# Returns a dict from each name to {master x_um y_um orient clock}.
proc spare::read_table {path} {
  set table [dict create]
  foreach row [spare::read_rows $path {name master x_um y_um orient clock}] {
    dict set table [lindex $row 0] [lrange $row 1 end]
  }
  return $table
}

# Find the free row span of a given width nearest a point
# Rows map each row's y to its ends x0 and x1 and its taken spans, all in
# database units. Returns {cost x y}, the cost being the Manhattan distance
# between the span's centre and the point, or nothing if no row has room.
proc spare::nearest_span {rows width target_x target_y row_height site} {
  set best {}
  dict for {y row} $rows {
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {[llength $best] > 0 && $dy >= [lindex $best 0]} {
      continue
    }
    set start [dict get $row x0]
    foreach span [concat [lsort -integer -index 0 [dict get $row taken]] [list [list [dict get $row x1] [dict get $row x1]]]] {
      lassign $span taken_x0 taken_x1
      set end [expr {min($taken_x0, [dict get $row x1])}]
      if {$end - $start >= $width} {
        set x [expr {$target_x - $width / 2}]
        set x [expr {[dict get $row x0] + $site * round(double($x - [dict get $row x0]) / $site)}]
        set x [expr {min(max($x, $start), $end - $width)}]
        set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
      set start [expr {max($start, $taken_x1)}]
    }
  }
  return $best
}

# Largest distance from a row site to the nearest cluster centre
# Distance is Manhattan, from the site's centre. Along one row the distance
# to the nearest centre is made of lines of slope one, so its largest value
# lies at a row end or where the nearest centre on the left gives way to
# the nearest on the right. The box is {x0 y0 x1 y1} in microns and its
# rows start at multiples of the row height. Returns {distance x y}.
proc spare::reach {centres box row_height} {
  lassign $box x0 y0 x1 y1
  set centres [lsort -real -index 0 $centres]
  set count [llength $centres]
  set worst [list -1 0 0]
  for {set row [expr {round($y0 / $row_height)}]} {$row < round($y1 / $row_height)} {incr row} {
    set y [expr {($row + 0.5) * $row_height}]
    set heights [lmap centre $centres {expr {abs($y - [lindex $centre 1])}}]
    set xs [lmap centre $centres {lindex $centre 0}]
    set falling_from {}
    set falling 1e30
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      set falling [expr {min($falling, [lindex $heights $index] + [lindex $xs $index])}]
      set falling_from [linsert $falling_from 0 $falling]
    }
    set candidates [list $x0 $x1]
    set rising 1e30
    for {set index 0} {$index < $count - 1} {incr index} {
      set rising [expr {min($rising, [lindex $heights $index] - [lindex $xs $index])}]
      set x [expr {([lindex $falling_from $index+1] - $rising) / 2.0}]
      set x [expr {min(max($x, [lindex $xs $index]), [lindex $xs $index+1])}]
      if {$x > $x0 && $x < $x1} {
        lappend candidates $x
      }
    }
    foreach x $candidates {
      set nearest 1e30
      foreach centre_x $xs height $heights {
        set nearest [expr {min($nearest, abs($x - $centre_x) + $height)}]
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}

# Refuse a spare cell that a stage changed
# Every spare of the table must stand with its cell, place and orientation,
# fixed, and no other instance may carry a spare's name. Gates and ties keep
# their protection and flops their clock, which once the tree is built must
# reach them through it.
proc spare::check {block path stage {tree_built 0}} {
  set table [spare::read_table $path]
  set faults {}
  dict for {name row} $table {
    lassign $row master x y orient clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    set master_name [[$inst getMaster] getName]
    lassign [$inst getLocation] inst_x inst_y
    set inst_x [ord::dbu_to_microns $inst_x]
    set inst_y [ord::dbu_to_microns $inst_y]
    if {$master_name ne $master} {
      lappend faults "$name is a $master_name, not a $master"
    }
    if {abs($inst_x - $x) > 0.0005 || abs($inst_y - $y) > 0.0005 || [$inst getOrient] ne $orient} {
      lappend faults "$name stands at $inst_x $inst_y [$inst getOrient], not $x $y $orient"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {$clock eq "-"} {
      if {![$inst isDoNotTouch]} {
        lappend faults "$name has lost its dont_touch"
      }
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set domain [scan::clock_domain $clock_pin]
    if {$domain ne $clock} {
      lappend faults "$name is clocked from '$domain', not $clock"
    } elseif {$tree_built && [llength [[$clock_pin getNet] getBTerms]] > 0} {
      lappend faults "$name hangs on the $clock port itself, not on its tree"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]] && ![dict exists $table [$inst getName]]} {
      lappend faults "[$inst getName] is not in $path"
    }
  }
  if {[llength $faults] > 0} {
    error "$stage: [llength $faults] spare cells changed: [join [lrange $faults 0 9] {; }]"
  }
  puts "$stage: [dict size $table] spare cells as placed"
}
