# Placement picture with the spare clusters marked

# Stop on any error, since the window would otherwise wait for input
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(IMAGE_BLOCK_LEFS)] {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)
  set block [ord::get_db_block]

  # Read the used spares
  set used {}
  if {$::env(IMAGE_USED) ne ""} {
    set handle [open $::env(IMAGE_USED)]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] ne ""} {
        dict set used [string trim $line] 1
      }
    }
    close $handle
  }

  # Mark every spare and take each cluster's box
  set boxes [dict create]
  set used_clusters [dict create]
  set marked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(c\d+)_} $name -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $used $name]} {
      gui::highlight_inst $name $::env(IMAGE_USED_GROUP)
      dict lappend used_clusters $cluster [string range $name [string length "spare_${cluster}_"] end]
    } else {
      gui::highlight_inst $name $::env(IMAGE_FREE_GROUP)
    }
    incr marked
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $cluster $corners
  }
  set missing [dict keys [dict filter $used script {name value} {expr {[$block findInst $name] eq "NULL"}}]]
  if {[llength $missing] > 0} {
    error "spare image: used spares not in the layout: [lrange $missing 0 4]"
  }
  if {$marked == 0} {
    error "spare image: $::env(IMAGE_DEF) holds no spare cells"
  }

  # Name each cluster above its row, and the used spares below it
  # A spare is a pixel or two high in the whole picture, so the used ones
  # are named in their own colour as well.
  # A label near a side of the die starts at its cluster's edge on that
  # side, so that the picture does not cut it.
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edge_gap [expr {$::env(IMAGE_LABEL_EDGE_GAP) * $units}]
  dict for {cluster corners} $boxes {
    lassign $corners x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $units}]
    set side center
    if {$x0 - [$die xMin] < $edge_gap} {
      set x [expr {$x0 / double($units)}]
      set side left
    } elseif {[$die xMax] - $x1 < $edge_gap} {
      set x [expr {$x1 / double($units)}]
      set side right
    }
    set color [expr {[dict exists $used_clusters $cluster] ? $::env(IMAGE_USED_COLOR) : $::env(IMAGE_LABEL_COLOR)}]
    gui::add_label $x [expr {$y1 / double($units)}] $cluster "bottom $side" $color $::env(IMAGE_LABEL_SIZE)
    if {[dict exists $used_clusters $cluster]} {
      gui::add_label $x [expr {$y0 / double($units)}] [join [lsort [dict get $used_clusters $cluster]] " "] \
        "top $side" $color $::env(IMAGE_LABEL_SIZE)
    }
  }
  puts "spare image: [dict size $boxes] clusters, $marked spares marked, [dict size $used] of them used"

  # Draw the layout over the die and a margin
  set margin [expr {$::env(IMAGE_MARGIN) * max([$die dx], [$die dy]) / double($units)}]
  set area [list [expr {[$die xMin] / double($units) - $margin}] [expr {[$die yMin] / double($units) - $margin}] \
    [expr {[$die xMax] / double($units) + $margin}] [expr {[$die yMax] / double($units) + $margin}]]
  set options {}
  foreach layer $::env(IMAGE_HIDE) {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
  if {![file exists $::env(IMAGE_PNG)]} {
    error "spare image: no picture written to $::env(IMAGE_PNG)"
  }
  puts "spare image: $::env(IMAGE_PNG) written"
} message]} {
  puts "spare image: $message"
  exit 1
}
exit
