# Unit scan order

source $::env(FLOW_DIR)/unit/spare.tcl
set out $::env(UNIT_BUILD)
set chain_file [expr {[info exists ::env(SCAN_ORDER_CHAINS)] ? $::env(SCAN_ORDER_CHAINS) : "$out/scan_chains.tsv"}]
set result [expr {[info exists ::env(SCAN_ORDER_OUT)] ? $::env(SCAN_ORDER_OUT) : $out}]
read_db $out/7_1_clock_tree.odb
set block [ord::get_db_block]
set pair_gap $::env(UNIT_SPARE_PAIR_END_GAP)

# Read the stitched chains
set file [open $chain_file]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {[lindex $lines 0] ne "chain\tposition\tinstance"} {
  error "scan order: $chain_file does not start with the header chain position instance"
}
set chains {}
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] index position name
  if {$index == [llength $chains]} {
    lappend chains {}
  }
  if {$index != [llength $chains] - 1 || $position != [llength [lindex $chains end]]} {
    error "scan order: $chain_file is out of order at: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order: $chain_file lists $name, which is not in the layout"
  }
  lset chains end end+1 $inst
}

# Find the driver of a net through buffers
# Returns the output pin of the first cell that is not a buffer or an
# inverter, or the input port, whichever comes first. Repair may drive a
# hop through a pair of inverters; an odd count of them is no hop, and
# gives no source.
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : $bterm}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match "*INV*" $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "BUF*" $master]} {
      return [expr {$inverted ? "" : $driver}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Find the output port that a chain's last flop drives
# The stitch puts a scan output buffer behind the last flop. Repair may
# put buffers or pairs of inverters before or after it, or replace it, so
# the port is followed through buffers and inverters alone; an odd count
# of inverters reaches no port.
proc scan_output_of {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      if {!$inverted} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            return $bterm
          }
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match "BUF*" $master] || [string match "*INV*" $master]} {
          set flip [expr {[string match "*INV*" $master] ? !$inverted : $inverted}]
          lappend next [list [[[$iterm getInst] findITerm Y] getNet] $flip]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Follow a chain's wiring from its scan input to its scan output
# Returns the two ports, or stops on the first flop that is not wired
# behind the flop before it.
proc chain_ports {block chain stage} {
  set first [lindex $chain 0]
  set start [source_of [[$first findITerm SI] getNet]]
  if {$start eq "" || [lsearch -exact [$block getBTerms] $start] < 0
      || ![regexp {^(.*)\[([0-9]+)\]$} [$start getName] -> in_name in_index] || $in_name ne $::env(SCAN_IN_PORT)} {
    error "$stage: [scan::plain_name $first] does not hang on a scan input"
  }
  set previous $first
  foreach inst [lrange $chain 1 end] {
    if {[source_of [[$inst findITerm SI] getNet]] ne [$previous findITerm QN]} {
      error "$stage: [scan::plain_name $inst] does not follow [scan::plain_name $previous] in the layout"
    }
    set previous $inst
  }
  set end [scan_output_of [[$previous findITerm QN] getNet]]
  if {$end eq ""} {
    error "$stage: the chain from [$start getName] reaches no scan output from [scan::plain_name $previous]"
  }
  if {[$end getName] ne "$::env(SCAN_OUT_PORT)\[$in_index\]"} {
    error "$stage: the chain from [$start getName] ends on [$end getName]"
  }
  return [list $start $end]
}

# Refuse a chain list that does not match the layout
set in_ports {}
set out_ports {}
set listed 0
foreach chain $chains {
  lassign [chain_ports $block $chain "scan order"] in_port out_port
  lappend in_ports $in_port
  lappend out_ports $out_port
  incr listed [llength $chain]
}
set flop_count [llength [scan::flops $block]]
if {$listed != $flop_count} {
  error "scan order: $chain_file lists $listed flops, the layout holds $flop_count"
}

# Note each flop's leaf and place
# A leaf is the cell that drives the flop's clock pin, a clock buffer or
# a clock gate.
set leaf_of [dict create]
set centre [dict create]
foreach chain $chains {
  foreach inst $chain {
    set leaf ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [[$iterm getInst] getName]
      }
    }
    if {$leaf eq ""} {
      error "scan order: the clock of [$inst getName] has no driver"
    }
    dict set leaf_of $inst $leaf
    set box [$inst getBBox]
    dict set centre $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sum a chain's hops
# Returns flops, leaves, hops within one leaf, hops between leaves and the
# Manhattan length from the scan input through every flop to the output.
proc chain_figures {chain in_port out_port} {
  upvar leaf_of leaf_of centre centre
  set within 0
  set between 0
  set length [distance [port_centre $in_port] [dict get $centre [lindex $chain 0]]]
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    if {[dict get $leaf_of $from] eq [dict get $leaf_of $to]} {
      incr within
    } else {
      incr between
    }
    incr length [distance [dict get $centre $from] [dict get $centre $to]]
  }
  incr length [distance [dict get $centre [lindex $chain end]] [port_centre $out_port]]
  set leaves [llength [lsort -unique [lmap inst $chain {dict get $leaf_of $inst}]]]
  return [list [llength $chain] $leaves $within $between [ord::dbu_to_microns $length]]
}

# Find the reg_clk spare pairs
set partner [dict create]
foreach chain $chains {
  foreach inst $chain {
    if {[regexp {^spare_(c[0-9]+)_flop_0$} [$inst getName] -> cluster]
        && [scan::clock_domain [$inst findITerm CLK]] eq "reg_clk"} {
      set second [$block findInst "spare_${cluster}_flop_1"]
      if {$second eq "NULL"} {
        error "scan order: spare cluster $cluster has no second reg_clk flop"
      }
      dict set partner $inst $second
      dict set partner $second $inst
    }
  }
}

# Cut each chain into units that move as one
# A spare pair stays together, and so does a hop whose scan input sits
# alone behind a repair buffer: moved, it would leave the buffer without a
# load. The unit holding the last flop stays at the end, beside its scan
# output buffer.
set units_of {}
set held 0
foreach chain $chains {
  set units {}
  set previous ""
  foreach inst $chain {
    set si [$inst findITerm SI]
    set joined 0
    if {$previous ne ""} {
      if {[dict exists $partner $inst] && [dict get $partner $inst] eq $previous} {
        set joined 1
      } elseif {[$si getNet] ne [[$previous findITerm QN] getNet] && [llength [[$si getNet] getITerms]] == 2} {
        set joined 1
        incr held
      }
    }
    if {$joined} {
      lset units end end+1 $inst
    } else {
      lappend units [list $inst]
    }
    set previous $inst
  }
  foreach unit $units {
    foreach inst $unit {
      if {[dict exists $partner $inst] && [dict get $partner $inst] ni $unit} {
        error "scan order: the spare pair of [scan::plain_name $inst] is split in $chain_file"
      }
    }
  }
  lappend units_of $units
}
puts "scan order: $held hops behind repair buffers kept as stitched"

# Order the leaves of a chain
# Leaves are walked from the scan input by nearest centre, the leaf of the
# last flop last, and the walk is shortened by reversing stretches of it.
proc order_leaves {start leaves end_leaf centres} {
  set walk {}
  set here $start
  set left [lsearch -all -inline -not -exact $leaves $end_leaf]
  while {[llength $left] > 0} {
    set best ""
    foreach leaf $left {
      set cost [distance $here [dict get $centres $leaf]]
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    lappend walk $best
    set here [dict get $centres $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  set points [concat [list $start] [lmap leaf $walk {dict get $centres $leaf}] [list [dict get $centres $end_leaf]]]
  set count [llength $walk]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set gain [expr {[distance [lindex $points $i-1] [lindex $points $i]] + [distance [lindex $points $j] [lindex $points $j+1]]
          - [distance [lindex $points $i-1] [lindex $points $j]] - [distance [lindex $points $i] [lindex $points $j+1]]}]
        if {$gain > 0} {
          set points [concat [lrange $points 0 $i-1] [lreverse [lrange $points $i $j]] [lrange $points $j+1 end]]
          set walk [concat [lrange $walk 0 $i-2] [lreverse [lrange $walk $i-1 $j-1]] [lrange $walk $j end]]
          set improved 1
        }
      }
    }
  }
  return [concat $walk [list $end_leaf]]
}

# Move the pairs near the front of a chain behind its first gap flops
proc clear_front {units gap} {
  upvar partner partner
  set kept {}
  set moved {}
  set flops 0
  foreach unit $units {
    if {$flops >= $gap} {
      break
    }
    if {[dict exists $partner [lindex $unit 0]]} {
      lappend moved $unit
    } else {
      lappend kept $unit
      incr flops [llength $unit]
    }
  }
  return [concat $kept $moved [lrange $units [expr {[llength $kept] + [llength $moved]}] end]]
}

# Order each chain by leaf
# Within a leaf the units follow by nearest place from the flop before.
set ordered {}
foreach chain $chains units $units_of in_port $in_ports out_port $out_ports {
  set end_unit [lindex $units end]
  set end_leaf [dict get $leaf_of [lindex $end_unit 0]]
  set members [dict create]
  foreach unit [lrange $units 0 end-1] {
    dict lappend members [dict get $leaf_of [lindex $unit 0]] $unit
  }
  if {![dict exists $members $end_leaf]} {
    dict set members $end_leaf {}
  }
  set centres [dict create]
  dict for {leaf leaf_units} $members {
    set flops [concat {*}$leaf_units]
    if {$leaf eq $end_leaf} {
      lappend flops {*}$end_unit
    }
    set x 0
    set y 0
    foreach inst $flops {
      lassign [dict get $centre $inst] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    dict set centres $leaf [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set here [port_centre $in_port]
  set walk [order_leaves $here [dict keys $members] $end_leaf $centres]
  set order {}
  foreach leaf $walk {
    set left [dict get $members $leaf]
    while {[llength $left] > 0} {
      set best ""
      foreach unit $left {
        set cost [distance $here [dict get $centre [lindex $unit 0]]]
        if {$best eq "" || $cost < $best_cost} {
          set best $unit
          set best_cost $cost
        }
      }
      lappend order $best
      set here [dict get $centre [lindex $best end]]
      set left [lsearch -all -inline -not -exact $left $best]
    }
  }
  lappend order $end_unit

  # Keep the spare pairs away from the chain ends
  set order [clear_front $order $pair_gap]
  set order [lreverse [clear_front [lreverse $order] $pair_gap]]
  lappend ordered [concat {*}$order]
}

# Refuse an order that breaks the chain rules
foreach chain $chains new_chain $ordered in_port $in_ports {
  if {[lsort $chain] ne [lsort $new_chain]} {
    error "scan order: the chain on [$in_port getName] changed its flops"
  }
  if {[lindex $new_chain end] ne [lindex $chain end]} {
    error "scan order: the chain on [$in_port getName] no longer ends at its scan output buffer"
  }
  if {[llength $new_chain] > $::env(SCAN_MAX_LENGTH)} {
    error "scan order: the chain on [$in_port getName] holds [llength $new_chain] flops, over $::env(SCAN_MAX_LENGTH)"
  }
  if {[regexp $::env(SCAN_END_AVOID) [scan::plain_name [lindex $new_chain end]]]} {
    error "scan order: the chain on [$in_port getName] ends on [scan::plain_name [lindex $new_chain end]]"
  }
  set last_position [expr {[llength $new_chain] - 1}]
  foreach inst $new_chain {
    if {![regexp {_flop_0$} [$inst getName]] || ![dict exists $partner $inst]} {
      continue
    }
    set position [lsearch -exact $new_chain $inst]
    set pair "[$inst getName] [[dict get $partner $inst] getName]"
    if {[lindex $new_chain $position-1] ne [dict get $partner $inst] && [lindex $new_chain $position+1] ne [dict get $partner $inst]} {
      error "scan order: the spare pair $pair is split on [$in_port getName]"
    }
    set front [expr {min($position, [lsearch -exact $new_chain [dict get $partner $inst]])}]
    if {$front < $pair_gap || $last_position - $front - 1 < $pair_gap} {
      error "scan order: the spare pair $pair stands within $pair_gap flops of an end of [$in_port getName]"
    }
  }
}
puts "scan order: [expr {[dict size $partner] / 2}] spare pairs kept together, each at least $pair_gap flops from the ends of its chain"

# Rewire the scan inputs
# Only the first flop of a unit moves. It takes the net that fed the
# chain's first flop, or the scan output of the flop before it.
set rewired 0
foreach chain $chains new_chain $ordered {
  set chain_input [[[lindex $chain 0] findITerm SI] getNet]
  set previous ""
  foreach inst $new_chain {
    set si [$inst findITerm SI]
    if {$previous eq ""} {
      set moved [expr {[$si getNet] ne $chain_input}]
      set net $chain_input
    } else {
      set moved [expr {[source_of [$si getNet]] ne [$previous findITerm QN]}]
      set net [[$previous findITerm QN] getNet]
    }
    if {$moved} {
      $si disconnect
      $si connect $net
      incr rewired
    }
    set previous $inst
  }
}
puts "scan order: $rewired scan inputs rewired"

# Check the new wiring and report both orders
foreach chain $chains new_chain $ordered in_port $in_ports out_port $out_ports {
  if {[chain_ports $block $new_chain "scan order"] ne [list $in_port $out_port]} {
    error "scan order: the chain on [$in_port getName] changed its ports"
  }
  foreach label {before after} list [list $chain $new_chain] {
    lassign [chain_figures $list $in_port $out_port] flops leaves within between length
    puts [format "scan order: %s %-6s %4d flops, %3d leaves, %4d hops within a leaf, %4d between leaves, %8.1f um" \
      [$in_port getName] $label $flops $leaves $within $between $length]
  }
}
spare::check $block $out/spares.tsv "scan order" 1

# Record the chains in port order
scan::write_chains [lmap chain $ordered {lmap inst $chain {scan::plain_name $inst}}] $result/scan_chains_ordered.tsv

# Write the checkpoint
write_db $result/7_2_scan_order.odb
write_def $result/7_2_scan_order.def
