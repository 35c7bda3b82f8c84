# ECO edit

source $::env(FLOW_DIR)/common/scan.tcl
source eco/session.tcl
set out $::env(ECO_BUILD)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
eco::read_corners

# Take the fill out
remove_fillers

# Note the start cells with their places
set start_names [eco::write_start_places $block $out/start_cells.tsv]

# Find a net by reference
# A reference is {new NAME}, {inst NAME PIN} for the net on a start cell's
# pin, or {port NAME} for the net behind a port's input buffer.
set changed_nets {}
proc net_of {reference} {
  global block changed_nets
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    inst {
      set inst [start_cell [lindex [split [string map {\\ ""} $name] "\$"] 0]]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      lappend changed_nets $net
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set behind [[[$iterm getInst] findITerm Y] getNet]
          lappend changed_nets $behind
          return $behind
        }
      }
      error "eco: no input buffer on port $name"
    }
  }
  error "eco: bad reference $reference"
}

# Make a cell and wire its pins
proc add_cell {name master_name connections} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  return $inst
}

# Find a start cell by its name without escapes or synthesis's suffix
set by_plain {}
foreach inst [$block getInsts] {
  set plain [lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0]
  dict lappend by_plain $plain $inst
}
proc start_cell {plain} {
  global by_plain
  if {![dict exists $by_plain $plain] || [llength [dict get $by_plain $plain]] != 1} {
    error "eco: no single start cell named $plain"
  }
  return [lindex [dict get $by_plain $plain] 0]
}

# Add the registers and gates from the patched netlist
# Registers go in as their scan twins, as the scan swap did for the rest,
# with the bit index escaped as the database keeps every other register's
# name, so that the DEF and the netlist name them alike.
source $::env(ECO_CELLS)
set new_cells {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master connections
  set twin [scan::twin_name $master]
  if {$twin eq ""} {
    error "eco: $master of $name has no scan twin"
  }
  set inst [add_cell [string map {[ \\[ ] \\]} $name] $twin $connections]
  lappend new_cells $inst
  lappend new_registers $inst
}
foreach entry $eco_gates {
  lassign $entry name master connections
  lappend new_cells [add_cell $name $master $connections]
}
puts "eco: [llength $new_registers] registers and [llength $eco_gates] gates from the patched netlist"

# Make the ECO's own edits
# The ECO's script adds what the patched netlist cannot give, such as a
# changed read path, the new registers' clock and their scan stitch, with
# add_cell, net_of and start_cell. It appends every cell it adds to
# new_cells and every start net that it connects without net_of to
# changed_nets, and it sets:
#   anchor           the start cell where the new cells start their placement
#   beside           a dict of new cells each placed where another cell is
#   chain_neighbour  the start register that the new registers follow
#   chain_registers  the new registers in chain order
set beside {}
set chain_registers {}
source $::env(ECO_EDIT)
if {![info exists anchor]} {
  error "eco: $::env(ECO_EDIT) sets no anchor"
}
if {[llength $new_registers] > 0 && [llength $chain_registers] != [llength $new_registers]} {
  error "eco: $::env(ECO_EDIT) stitches [llength $chain_registers] of [llength $new_registers] new registers"
}

# Write the chain list with the new registers after their neighbour
set chains [open $::env(ECO_START_CHAINS)]
set lines [split [string trim [read $chains]] "\n"]
close $chains
set chain_out [open $out/scan_chains.tsv w]
puts $chain_out [lindex $lines 0]
set neighbour_plain [expr {[llength $chain_registers] > 0 ? [scan::plain_name $chain_neighbour] : ""}]
set inserted 0
set shift 0
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] chain position name
  if {$inserted && $chain == $inserted_chain} {
    set position [expr {$position + $shift}]
  }
  puts $chain_out [join [list $chain $position $name] "\t"]
  if {$name eq $neighbour_plain} {
    set inserted 1
    set inserted_chain $chain
    foreach inst $chain_registers {
      incr position
      puts $chain_out [join [list $chain $position [scan::plain_name $inst]] "\t"]
    }
    set shift [llength $chain_registers]
  }
}
close $chain_out
if {$neighbour_plain ne "" && !$inserted} {
  error "eco: $neighbour_plain is not in $::env(ECO_START_CHAINS)"
}
if {$inserted} {
  puts "eco: [llength $chain_registers] registers in chain $inserted_chain after $neighbour_plain"
}

# Place the new cells
# Each starts at the anchor and moves to the mean place of the cells it is
# wired to, but for the cells placed beside another. Legalization moves only
# the new cells, since every start cell is locked.
set held [eco::lock $block $start_names]
puts "eco: [llength $start_names] start cells locked"
lassign [$anchor getLocation] anchor_x anchor_y
foreach inst $new_cells {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}
dict for {inst other} $beside {
  $inst setLocation {*}[$other getLocation]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $beside $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Place a cell beside a new cell again, now that the new cell has its place
dict for {inst other} $beside {
  $inst setLocation {*}[$other getLocation]
}
detailed_placement
check_placement -verbose
eco::unlock $held
eco::check_start_places $block $out/start_cells.tsv

# Note the nets that the edit changed
# Start nets that gained or lost a pin get new routes along with the new nets.
set net_file [open $out/changed_nets.txt w]
set names {}
foreach net $changed_nets {
  lappend names [$net getName]
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
}
set names [lsort -unique $names]
puts $net_file [join $names "\n"]
close $net_file
set new_file [open $out/new_cells.txt w]
puts $new_file [join [lmap inst $new_cells {$inst getName}] "\n"]
close $new_file
puts "eco: [llength $new_cells] cells added, [llength $names] nets to route"

# Connect the supplies and write the checkpoint
global_connect
write_db $out/1_edit.odb
write_def $out/1_edit.def
