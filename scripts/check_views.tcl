# Hand-off view check

set level $::env(CHECK_LEVEL)
set views $::env(CHECK_VIEWS)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# Name a few of a list
proc some {names} {
  set shown [lrange [lsort -dictionary $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Boxes as sorted {layer x0 y0 x1 y1} lists, moved by an offset
proc box_list {boxes {dx 0} {dy 0}} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }
  return [lsort $found]
}

proc is_physical {master_name} {
  foreach pattern $::env(CHECK_PHYSICAL_CELLS) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Read the routed layout
puts "check views: $level against $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set layout_ports [dict create]
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set layout_ports [$bterm getName] [$bterm getIoType]
  dict set layout_pins [$bterm getName] [box_list $boxes $die_x $die_y]
}
set layout_cells 0
set layout_physical 0
foreach inst [$block getInsts] {
  incr layout_cells
  if {[is_physical [[$inst getMaster] getName]]} {
    incr layout_physical
  }
}
set supply_shapes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend supply_shapes [$net getName],[[$wire getTechLayer] getName] \
          [list [expr {[$wire xMin] - $die_x}] [expr {[$wire yMin] - $die_y}] \
            [expr {[$wire xMax] - $die_x}] [expr {[$wire yMax] - $die_y}]]
      }
    }
  }
}
puts "check views: layout has [dict size $layout_ports] signal ports, $layout_cells cells, $layout_physical of them fill and taps"

# Read the abstract into the router's database
read_lef -library $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "check views: $views/$level.lef has no macro $level"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "lef size: [$master getWidth] x [$master getHeight], the die is [$die dx] x [$die dy] (database units)"
}

# Compare the abstract's pins with the layout's ports
set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies $name
    if {[llength $boxes] == 0} {
      fail "lef supply pin $name: no shapes"
    }
    foreach shape [box_list $boxes] {
      lassign $shape layer x0 y0 x1 y1
      set covered 0
      if {[dict exists $supply_shapes $name,$layer]} {
        foreach wire [dict get $supply_shapes $name,$layer] {
          lassign $wire wx0 wy0 wx1 wy1
          if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        fail "lef supply pin $name: $shape lies on no $name strap of the layout"
      }
    }
    continue
  }
  lappend lef_signals $name
  if {![dict exists $layout_ports $name]} {
    fail "lef pin $name: no such port in the layout"
    continue
  }
  if {[$mterm getIoType] ne [dict get $layout_ports $name]} {
    fail "lef pin $name: [$mterm getIoType], the layout has [dict get $layout_ports $name]"
  }
  if {[box_list $boxes] ne [dict get $layout_pins $name]} {
    fail "lef pin $name: [box_list $boxes], the layout has [dict get $layout_pins $name]"
  }
}
set missing {}
dict for {name direction} $layout_ports {
  if {$name ni $lef_signals} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "lef: [llength $missing] ports of the layout have no pin: [some $missing]"
}
foreach key [dict keys $supply_shapes] {
  set net [lindex [split $key ,] 0]
  if {$net ni $lef_supplies} {
    fail "lef: no supply pin $net"
    lappend lef_supplies $net
  }
}
if {[llength [$master getObstructions]] == 0} {
  fail "lef: no obstructions"
}
puts "check views: lef has [llength $lef_signals] signal pins, supplies [lsort $lef_supplies], [llength [$master getObstructions]] obstructions"

# Read the timing libraries
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lib $::env(CHECK_BLOCK_LIBS) {
  read_liberty $lib
}

# Link the physical netlist
read_verilog $views/${level}_physical.v
link_design $level
set cells [llength [[ord::get_db_block] getInsts]]
if {$cells != $layout_cells} {
  fail "physical netlist: $cells cells, the layout has $layout_cells"
}
puts "check views: physical netlist links with $cells cells"

# Link the logic netlist
read_verilog $views/$level.v
link_design $level
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
if {$cells != $layout_cells - $layout_physical} {
  fail "netlist: $cells cells, the layout has [expr {$layout_cells - $layout_physical}] besides fill and taps"
}
set netlist_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set netlist_ports [$bterm getName] [$bterm getIoType]
  }
}
if {[lsort [dict keys $netlist_ports]] ne [lsort [dict keys $layout_ports]]} {
  fail "netlist: its ports differ from the layout's"
}
dict for {name direction} $netlist_ports {
  if {[dict exists $layout_ports $name] && [dict get $layout_ports $name] ne $direction} {
    fail "netlist port $name: $direction, the layout has [dict get $layout_ports $name]"
  }
}
puts "check views: netlist links with $cells cells and [dict size $netlist_ports] ports"

# Time each mode on its constraints and the parasitics
# Linking again clears the previous mode's constraints. The SPEF is read
# again after the SDC, so that the SDC's loads are timed with the wires.
set ::clock_tree_built 1
foreach mode $::env(CHECK_MODES) {
  link_design $level
  read_spef $views/$level.spef
  read_sdc $views/$level.$mode.sdc
  read_spef $views/$level.spef
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "check views: cannot read the parasitic annotation: $annotation"
  }
  with_output_to_variable slack_report {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  if {![regexp {worst slack max (\S+)} $slack_report -> setup] || ![string is double -strict $setup]
      || ![regexp {worst slack min (\S+)} $slack_report -> hold] || ![string is double -strict $hold]} {
    fail "$mode mode: no slack on the views: $slack_report"
    continue
  }
  puts "check views: $mode mode, [llength [all_clocks]] clocks, $unannotated drivers without parasitics,\
    setup $setup ps, hold $hold ps worst at the libraries' corner"
}

# Compare each corner's timing view with the netlist's ports
foreach corner $::env(CHECK_CORNERS) {
  read_liberty $views/${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cell] == 0} {
    fail "liberty $corner: no cell ${level}_$corner/$level"
    continue
  }
  set lib_ports [dict create]
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    dict set lib_ports [get_full_name $pin] [string toupper [get_property $pin direction]]
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $netlist_ports {
    if {![dict exists $lib_ports $name]} {
      lappend missing $name
    } elseif {[dict get $lib_ports $name] ne $direction} {
      lappend turned $name
    }
  }
  dict for {name direction} $lib_ports {
    if {![dict exists $netlist_ports $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    fail "liberty $corner: no pin [some $missing]"
  }
  if {[llength $extra] > 0} {
    fail "liberty $corner: pins that the netlist lacks: [some $extra]"
  }
  if {[llength $turned] > 0} {
    fail "liberty $corner: direction differs from the netlist at [some $turned]"
  }
  puts "check views: liberty $corner has [dict size $lib_ports] pins"
}

if {$failures > 0} {
  error "check views: $failures differences in the views of $level"
}
puts "PASS views of $level"
