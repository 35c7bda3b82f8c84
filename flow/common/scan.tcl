# Scan swap and stitch

namespace eval scan {}

# Name the scan twin of a flop master
# DFFHQNxN and DFFLQNxN map to SDFHxN and SDFLxN of the same threshold.
# Any other sequential master has no twin and returns an empty name.
proc scan::twin_name {master_name} {
  if {[regsub {^DFF([HL])QNx([0-9]+)_} $master_name {SDF\1x\2_} twin]} {
    return $twin
  }
  return ""
}

# List the flops of a block
# Clock gates and hardened blocks are sequential cells too, and are left out.
proc scan::flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[string match "ICG*" [$master getName]]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Sum the cell area that the block will have after the swap
proc scan::swapped_area {block} {
  set db [$block getDataBase]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCoreAutoPlaceable]} {
      continue
    }
    set twin [scan::twin_name [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / ($dbu * $dbu)}]
}

# Find the net on a port, making one if the port has none
proc scan::port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin
# The twin keeps the name, place and nets of the flop. SE joins the scan
# enable net. Until the chains are stitched, SI joins the flop's own D net,
# which keeps every endpoint timed and adds no wire.
proc scan::swap {block enable_port} {
  set db [$block getDataBase]
  set enable_net [scan::port_net $block $enable_port]
  set swapped 0
  foreach inst [scan::flops $block] {
    set master_name [[$inst getMaster] getName]
    if {[string match "SDF*" $master_name]} {
      continue
    }
    set twin_name [scan::twin_name $master_name]
    if {$twin_name eq ""} {
      error "scan: $master_name of [$inst getName] has no scan twin"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no master $twin_name in the libraries"
    }

    # Note the flop's nets and place
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    # Replace the flop under the same name
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {[dict exists $nets D]} {
      [$scan_inst findITerm SI] connect [dict get $nets D]
    }
    incr swapped
  }
  return $swapped
}

# Trace a clock pin back to its port
# Buffers, inverters and clock gates pass the clock, and the port that is
# reached names the domain.
proc scan::clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Give an instance's name without the escapes of the database
proc scan::plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Order flops along a chain by place
# The strip's left half is walked upwards and its right half downwards, in
# bands of one row pair, so that both ends of the chain lie at the bottom
# edge near the scan pins.
proc scan::order_strip {block flops} {
  set band [expr {2 * 270 * [$block getDbUnitsPerMicron] / 1000}]
  set xs [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set key [list [expr {$y / $band}] $x [$inst getName] $inst]
    if {$x < $middle} {
      lappend up $key
    } else {
      lappend down $key
    }
  }
  set order {}
  set rising 1
  foreach {half direction} [list $up -increasing $down -decreasing] {
    set sorted [lsort -dictionary -index 2 $half]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer $direction -index 0 $sorted]
    set bands [dict create]
    foreach key $sorted {
      dict lappend bands [lindex $key 0] [lindex $key 3]
    }
    foreach row [dict keys $bands] {
      set members [dict get $bands $row]
      if {!$rising} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set rising [expr {!$rising}]
    }
  }
  return $order
}

# Sort the flops of a block into clock domains
# Returns a dict from each clock port to its flops, in the order in which
# the block first meets each domain.
proc scan::domains {block} {
  set domains [dict create]
  foreach inst [scan::flops $block] {
    set domain [scan::clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $domain $inst
  }
  return $domains
}

# Stitch the scan chains by place
# Flops of each clock domain are cut into vertical strips of equal count,
# one chain a strip, and no chain crosses a domain. The chains are shared
# out by domain size, and take the ports in the order in which the block
# first meets each domain. A chain may not end on a flop whose name matches
# end_avoid (a synchronizer's first stage). Each pair of flop names in pairs
# is stitched next to each other, at least pair_gap flops from either end of
# its chain. Returns a list of chains, each a list of instance names.
proc scan::stitch {block chain_count in_ports out_ports max_length end_avoid buffer_master {pairs {}} {pair_gap 0}} {
  set domains [scan::domains $block]
  if {[dict size $domains] > $chain_count} {
    error "scan: [dict size $domains] clock domains for $chain_count chains"
  }

  # Share the chains out by domain size
  set total 0
  dict for {domain members} $domains {
    incr total [llength $members]
  }
  set shares [dict create]
  set given 0
  set largest ""
  dict for {domain members} $domains {
    set share [expr {max(1, int(floor($chain_count * [llength $members] / double($total))))}]
    dict set shares $domain $share
    incr given $share
    if {$largest eq "" || [llength $members] > [llength [dict get $domains $largest]]} {
      set largest $domain
    }
  }
  dict incr shares $largest [expr {$chain_count - $given}]
  set chains [scan::cut_strips $block $domains $shares]
  if {[llength $pairs] > 0} {
    set chains [scan::join_pairs $block $chains $pairs $pair_gap]
  }
  return [scan::connect $block $chains $in_ports $out_ports $max_length $end_avoid $buffer_master]
}

# Put each pair of flops next to each other in its chain
# The second flop of a pair follows the first, and a pair with fewer than
# gap other flops before or after it moves inwards until it has them. Both
# flops must be in one chain. Returns the chains of instances.
proc scan::join_pairs {block chains pairs gap} {
  set partners [dict create]
  foreach pair $pairs {
    lassign [lmap name $pair {$block findInst $name}] first second
    if {[llength $pair] != 2 || "NULL" in [list $first $second]} {
      error "scan: the pair $pair names no two instances"
    }
    dict set partners $first $second
  }
  set seconds [dict values $partners]
  set joined 0
  set result {}
  foreach chain $chains {
    set units {}
    foreach inst $chain {
      if {$inst in $seconds} {
        continue
      }
      if {[dict exists $partners $inst]} {
        if {[dict get $partners $inst] ni $chain} {
          error "scan: the flops of the pair [$inst getName] [[dict get $partners $inst] getName] lie in different chains"
        }
        lappend units [list $inst [dict get $partners $inst]]
        incr joined
      } else {
        lappend units [list $inst]
      }
    }
    set units [scan::clear_front $units $gap]
    set units [lreverse [scan::clear_front [lreverse $units] $gap]]
    lappend result [concat {*}$units]
  }
  if {$joined != [dict size $partners]} {
    error "scan: [expr {[dict size $partners] - $joined}] pairs lie in no chain"
  }
  return $result
}

# Move the pairs near the front of a chain behind its first gap flops
# A chain is a list of units, each a single flop or a pair.
proc scan::clear_front {units gap} {
  set kept {}
  set moved {}
  set singles 0
  foreach unit $units {
    if {$singles >= $gap} {
      break
    }
    if {[llength $unit] == 2} {
      lappend moved $unit
    } else {
      lappend kept $unit
      incr singles
    }
  }
  if {$singles < $gap} {
    error "scan: a chain has no $gap flops to stand before its pairs"
  }
  return [concat $kept $moved [lrange $units [expr {[llength $kept] + [llength $moved]}] end]]
}

# Stitch the scan chains by place, with ports given by clock domain
# ports_by_domain maps each clock port to a list of its scan inputs and a
# list of its scan outputs, one pair a chain. Returns a dict from each scan
# input to its chain.
proc scan::stitch_domains {block ports_by_domain max_length end_avoid buffer_master} {
  set domains [scan::domains $block]
  set shares [dict create]
  set in_ports {}
  set out_ports {}
  dict for {domain members} $domains {
    if {![dict exists $ports_by_domain $domain]} {
      error "scan: flops on $domain, which has no scan ports"
    }
    lassign [dict get $ports_by_domain $domain] domain_in domain_out
    if {[llength $domain_in] == 0 || [llength $domain_in] != [llength $domain_out]} {
      error "scan: $domain needs as many scan inputs as outputs, and at least one"
    }
    dict set shares $domain [llength $domain_in]
    lappend in_ports {*}$domain_in
    lappend out_ports {*}$domain_out
  }
  foreach domain [dict keys $ports_by_domain] {
    if {![dict exists $domains $domain]} {
      error "scan: scan ports for $domain, which clocks no flop"
    }
  }
  set chains [scan::cut_strips $block $domains $shares]
  set chains [scan::connect $block $chains $in_ports $out_ports $max_length $end_avoid $buffer_master]
  set by_port [dict create]
  foreach chain $chains in_port $in_ports {
    dict set by_port $in_port $chain
  }
  return $by_port
}

# Cut each domain into strips and order them
# Returns a list of chains of instances, domain by domain.
proc scan::cut_strips {block domains shares} {
  set chains {}
  dict for {domain members} $domains {
    set strips [dict get $shares $domain]
    set sorted [lsort -integer -index 0 [lmap inst $members {list [lindex [$inst getLocation] 0] $inst}]]
    set count [llength $sorted]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * $count / $strips}]
      set last [expr {($strip + 1) * $count / $strips - 1}]
      set strip_flops [lmap pair [lrange $sorted $first $last] {lindex $pair 1}]
      lappend chains [scan::order_strip $block $strip_flops]
    }
  }
  return $chains
}

# Wire the chains between their ports
# A chain may not end on a flop whose name matches end_avoid. Returns the
# chains as lists of instance names.
proc scan::connect {block chains in_ports out_ports max_length end_avoid buffer_master} {
  set db [$block getDataBase]

  # Keep synchronizer first stages off the chain ends
  set fixed {}
  foreach chain $chains {
    if {[llength $chain] > $max_length} {
      error "scan: a chain of [llength $chain] flops is over $max_length"
    }
    set keep [llength $chain]
    while {$keep > 0 && [regexp $end_avoid [scan::plain_name [lindex $chain $keep-1]]]} {
      incr keep -1
    }
    if {$keep == 0} {
      error "scan: every flop of a chain matches $end_avoid"
    }
    set last [lindex $chain $keep-1]
    set chain [concat [lreplace $chain $keep-1 $keep-1] [list $last]]
    lappend fixed $chain
  }

  # Connect scan_in, the chain and scan_out
  set buffer [$db findMaster $buffer_master]
  if {$buffer eq "NULL"} {
    error "scan: no master $buffer_master"
  }
  set names {}
  set index 0
  foreach chain $fixed in_port $in_ports out_port $out_ports {
    set previous [scan::port_net $block $in_port]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $previous
      }
    }

    # Drive the scan output through a buffer at the last flop
    # The port's net may carry the tie cell of the RTL, which goes.
    set out_net [scan::port_net $block $out_port]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set still_used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            set still_used 1
          }
        }
        if {!$still_used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    $driver setLocation {*}[[lindex $chain end] getLocation]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net

    lappend names [lmap inst $chain {scan::plain_name $inst}]
    incr index
  }
  return $names
}

# Write one line a flop: chain, position, instance
proc scan::write_chains {chains path} {
  set file [open $path w]
  puts $file "chain\tposition\tinstance"
  set index 0
  foreach chain $chains {
    set position 0
    foreach name $chain {
      puts $file "$index\t$position\t$name"
      incr position
    }
    incr index
  }
  close $file
}
