# Edit of a change in metal

source eco/metal_session.tcl
set out $::env(METAL_OUT)
read_db $out/start.odb
set block [ord::get_db_block]
metal::read_corners

# Read the extracted wires for each corner
read_spef -corner slow $out/start.spef
read_spef -corner fast $out/start.spef
metal::write_places $block $out/start_cells.tsv
set units [$block getDbUnitsPerMicron]

# Procedures of the change's own script
# A change rewires pins and adds nets, and nothing else. Every net that it
# touches is noted, so that the route takes it.
set changed_nets {}
set cut_nets {}
proc metal::spare {name} {
  global block
  if {![string match spare_* $name]} {
    error "metal: $name is not a spare cell"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no spare cell $name"
  }
  return $inst
}
proc metal::net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}
proc metal::new_net {name} {
  global block changed_nets
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  lappend changed_nets $net
  return $net
}
proc metal::pin {inst_name pin_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  return $iterm
}
# Rewire a pin of a protected cell or net
# Spare gates, ties and tie nets are dont_touch, which the database
# enforces on every connection, so the marks are lifted for the rewiring
# alone.
proc metal::untouched {iterm net script} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  set held_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set failed [catch {uplevel 1 $script} message]
  $inst setDoNotTouch $held_inst
  $net setDoNotTouch $held_net
  if {$failed} {
    error $message
  }
}
proc metal::disconnect {iterm} {
  global changed_nets cut_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  lappend changed_nets $net
  dict set cut_nets [$net getName] 1
  metal::untouched $iterm $net {$iterm disconnect}
  return $net
}
proc metal::connect {iterm net} {
  global changed_nets
  if {[$iterm getNet] ne "NULL"} {
    metal::disconnect $iterm
  }
  metal::untouched $iterm $net {$iterm connect $net}
  lappend changed_nets $net
}

# Make the change
# The change's script writes what it did to change.tsv, for the slack
# report.
source $::env(METAL_CHANGE)

# Take the old wires of the changed nets
# With METAL_KEEP_TAPPED set, a net that only gained pins keeps its wire for
# the route to extend.
set keep_tapped [expr {[info exists ::env(METAL_KEEP_TAPPED)] && $::env(METAL_KEEP_TAPPED)}]
set names [lsort -unique [lmap net $changed_nets {$net getName}]]
set kept 0
foreach name $names {
  set net [metal::net $name]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    error "metal: the change touches the [string tolower [$net getSigType]] net $name"
  }
  if {$keep_tapped && ![dict exists $cut_nets $name] && [$net getWire] ne "NULL"} {
    incr kept
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$keep_tapped} {
  puts "metal: $kept tapped nets keep their wires"
}
metal::check_places $block $out/start_cells.tsv
set file [open $out/changed_nets.txt w]
puts $file [join $names "\n"]
close $file
puts "metal: [llength $names] nets changed: [join $names {, }]"

# Write the checkpoint
write_db $out/1_edit.odb
write_def $out/1_edit.def
