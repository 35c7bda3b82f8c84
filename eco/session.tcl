# ECO session set-up

namespace eval eco {}

# Read both corners and the functional constraints against the built tree
proc eco::read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow $::env(UNIT_TILE_LIB)
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_liberty -corner fast $::env(UNIT_TILE_FAST_LIB)
  set ::clock_tree_built 1
  read_sdc $::env(UNIT_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(UNIT_SIGNAL_LAYERS) -clock $::env(UNIT_CLOCK_LAYERS)
  set_dont_use $::env(LAYOUT_DONT_USE)
  if {[info exists ::env(UNIT_LAYOUT_HOOK)]} {
    eval $::env(UNIT_LAYOUT_HOOK)
  }
}

# Write every cell of the start layout with its master and place
# Returns the names of the cells.
proc eco::write_start_places {block path} {
  set file [open $path w]
  set names {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
    lappend names [$inst getName]
  }
  close $file
  return $names
}

# Lock the start cells, and keep them from being sized or removed
# Returns the cells with their placement status, to be given back later.
proc eco::lock {block names} {
  set held {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: start cell $name is gone"
    }
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  return $held
}

# Give the start cells back their placement status
proc eco::unlock {held} {
  foreach {inst status} $held {
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
  }
}

# Check that no start cell has moved or changed its master
# The places and masters are those that eco::write_start_places wrote from
# the start layout.
proc eco::check_start_places {block path} {
  set file [open $path]
  set moved {}
  set count 0
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name removed"
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved "$name moved"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend moved "$name resized to [[$inst getMaster] getName]"
    }
    incr count
  }
  close $file
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] start cells changed, such as [lrange $moved 0 4]"
  }
  puts "eco: all $count start cells in place"
}
