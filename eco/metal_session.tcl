# Session set-up for changes in metal

namespace eval metal {}

# Read the level's libraries, both corners and its functional constraints
# The top also reads the tile's timing views, and runs its own layout hook.
proc metal::read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  if {$::env(METAL_LEVEL) eq "unit"} {
    read_liberty -corner slow $::env(UNIT_TILE_LIB)
    read_liberty -corner fast $::env(UNIT_TILE_FAST_LIB)
  }
  set ::clock_tree_built 1
  foreach sdc $::env(METAL_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS) -clock $::env(METAL_CLOCK_LAYERS)
  if {$::env(METAL_LEVEL) eq "unit" && [info exists ::env(UNIT_LAYOUT_HOOK)]} {
    eval $::env(UNIT_LAYOUT_HOOK)
  }
}

# Read the kit's views, and the tile's abstract at the top
proc metal::read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  if {$::env(METAL_LEVEL) eq "unit"} {
    read_lef $::env(UNIT_TILE_LEF)
  }
}

# Write every cell with its master, place and orientation
proc metal::write_places {block path} {
  set file [open $path w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
  }
  close $file
}

# Check that the cells are those of the start, each in its place
# A change in metal adds, removes, moves and resizes nothing, fill included.
proc metal::check_places {block path} {
  set file [open $path]
  set changed {}
  set count 0
  set names {}
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] name master x y orient
    dict set names $name 1
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend changed "$name moved"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend changed "$name resized to [[$inst getMaster] getName]"
    }
  }
  close $file
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend changed "[$inst getName] added"
    }
  }
  if {[llength $changed] > 0} {
    error "metal: [llength $changed] cells differ from the start, such as [lrange $changed 0 4]"
  }
  puts "metal: all $count cells of the start in place, none added"
}

# Read a list of names, one a line
proc metal::read_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# Count the violations in a report of the router's check
proc metal::count_violations {path} {
  set report [open $path]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}

# Write the wiring of some nets as the router laid it
# Each line holds a net's name and its wire, step by step as the database
# encodes it, pins and junctions included, so that another session can lay
# exactly the same wire.
proc metal::wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE] && ([$decoder getRule] ne "NULL" || [$decoder getColor] ne "NULL")} {
      error "metal: [$net getName] has a wire with a rule or a mask, which the copy does not carry"
    }
    switch $code \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "metal: [$net getName] has a wire step of kind $code, which the copy does not carry"
      }
  }
  return $steps
}

proc metal::write_wires {block names path} {
  set file [open $path w]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal: no net $name"
    }
    puts $file [list $name [expr {[$net getWire] eq "NULL" ? {} : [metal::wire_steps $net]}]]
  }
  close $file
}

# Lay the wires that metal::write_wires wrote, in place of the nets' own
# Returns the names of the nets.
proc metal::read_wires {block path} {
  set tech [[$block getDataBase] getTech]
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set names {}
  foreach line $lines {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names $name
    if {[llength $steps] == 0} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions {}
    foreach step $steps {
      set rest [lassign $step kind]
      switch $kind {
        path {
          lassign $rest layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        junction {
          lassign $rest junction type
          $encoder newPath [dict get $junctions $junction] $type
        }
        short {
          lassign $rest junction layer type
          $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
        virtual {
          lassign $rest junction layer type
          $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
        point {
          set coordinates [lassign $rest id]
          dict set junctions $id [$encoder addPoint {*}$coordinates]
        }
        via {
          lassign $rest id via_name
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            error "metal: no via $via_name in the design"
          }
          dict set junctions $id [$encoder addVia $via]
        }
        tech_via {
          lassign $rest id via_name
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} {
            error "metal: no via $via_name in the technology"
          }
          dict set junctions $id [$encoder addTechVia $via]
        }
        rect {
          $encoder addRect {*}$rest
        }
        iterm {
          lassign $rest inst_name pin_name
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $rest 0]]
        }
      }
    }
    $encoder end
    if {[metal::wire_steps $net] ne $steps} {
      error "metal: the wire of $name differs from the one written"
    }
  }
  return $names
}
