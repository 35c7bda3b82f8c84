# Tile spare cells

source $::env(FLOW_DIR)/common/scan.tcl
set out $::env(TILE_BUILD)
read_db $out/4_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set plan_file [open $::env(SPARE_PLAN)]
set header [gets $plan_file]
if {$header ne "cluster\tx_um\ty_um\tregion\tclock\tcells"} {
  error "spares: $::env(SPARE_PLAN) has the header '$header'"
}
set clusters {}
while {[gets $plan_file line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "spares: cannot read '$line'"
  }
  lappend clusters $fields
}
close $plan_file
puts "spares: [llength $clusters] clusters planned"

# Note the spans that fixed cells take in each row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]
set taken [dict create]
proc note_taken {inst} {
  upvar taken taken
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    note_taken $inst
  }
}

# Find the free span nearest a point
# Rows within five of the point and offsets within a hundred sites are tried,
# and the span with the least Manhattan displacement wins.
proc free_span {centre_x centre_y width} {
  upvar rows rows taken taken site_width site_width
  set best {}
  foreach entry $rows {
    lassign $entry row x_min y_min x_max y_max
    set row_centre [expr {($y_min + $y_max) / 2}]
    set dy [expr {abs($row_centre - $centre_y)}]
    if {$dy > 5 * ($y_max - $y_min)} {
      continue
    }
    set start [expr {$x_min + round(double($centre_x - $width / 2 - $x_min) / $site_width) * $site_width}]
    for {set step 0} {$step <= 200} {incr step} {
      set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      set left [expr {$start + $shift}]
      set right [expr {$left + $width}]
      if {$left < $x_min || $right > $x_max} {
        continue
      }
      set clear 1
      if {[dict exists $taken $y_min]} {
        foreach span [dict get $taken $y_min] {
          if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
            set clear 0
            break
          }
        }
      }
      if {!$clear} {
        continue
      }
      set cost [expr {$dy + abs($shift)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $left $y_min]
      }
      break
    }
  }
  if {$best eq ""} {
    error "spares: no free span of $width near ($centre_x, $centre_y)"
  }
  return [lrange $best 1 end]
}

# Name a spare by the kind of its master
proc spare_kind {master_name} {
  foreach {prefix kind} {NAND2 nand2 NOR2 nor2 INV inv BUF buf AOI22 aoi22 OAI22 oai22 \
      XNOR2 xnor2 XOR2 xor2 TIELO tielo SDFH flop} {
    if {[string match "${prefix}x*" $master_name]} {
      return $kind
    }
  }
  error "spares: $master_name is no spare kind"
}

# Build and place each cluster
# Gate inputs and flop data inputs sit on the cluster's tie cell, so that a
# change cuts a tie and connects in metal alone. The gates and the tie cell
# are kept from repair; the flops stay free, because the tree builder stops
# on a flop that it may not touch.
set enable_net [scan::port_net $block $::env(SCAN_ENABLE_PORT)]
set record [open $out/spares.tsv w]
puts $record "name\tmaster\tx_um\ty_um\torient\tclock"
foreach cluster $clusters {
  lassign $cluster name centre_x centre_y region clock cells
  set masters {}
  set width 0
  foreach master_name [split $cells ,] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    lappend masters $master
    incr width [$master getWidth]
  }
  lassign [free_span [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}] $width] row x y
  set orient [$row getOrient]
  set clock_net [scan::port_net $block $clock]
  set tie_net [odb::dbNet_create $block "spare_${name}_tie"]
  set counts [dict create]
  foreach master $masters {
    set kind [spare_kind [$master getName]]
    if {$kind eq "tielo"} {
      set inst_name "spare_${name}_tielo"
    } else {
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst_name "spare_${name}_${kind}_$index"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    note_taken $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      switch -- $kind,$pin {
        tielo,L { $iterm connect $tie_net }
        flop,CLK { $iterm connect $clock_net }
        flop,SE { $iterm connect $enable_net }
        flop,SI - flop,QN {}
        default {
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    puts $record [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $inst_name [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $clock]
    incr x [$master getWidth]
  }
  $tie_net setDoNotTouch 1
  puts [format "spares: %s (%s) at %.3f %.3f, %d cells" $name $region \
    [expr {double($x - $width) / $dbu}] [expr {double($y) / $dbu}] [llength $masters]]
}
close $record
global_connect

# Refuse a supply pin left open
foreach inst [$block getInsts] {
  if {![string match "spare_*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# Write the checkpoint
write_db $out/4_1_spares.odb
write_def $out/4_1_spares.def
