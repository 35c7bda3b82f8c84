# Unit scan stitch

source $::env(FLOW_DIR)/unit/spare.tcl
set out $::env(UNIT_BUILD)
read_db $out/4_1_spares.odb
set block [ord::get_db_block]

# Give each clock domain its chain ports
# Chains 32 and 33 run through the top's clk flops and chain 34 through its
# reg_clk flops. The stitch pairs chains with ports in the order in which it
# first meets each domain, so the ports are listed in that order.
set ports_by_domain [dict create \
  clk {{scan_in[32] scan_in[33]} {scan_out[32] scan_out[33]}} \
  reg_clk {{scan_in[34]} {scan_out[34]}}]
set domain_order {}
set domain_count [dict create]
foreach inst [scan::flops $block] {
  set domain [scan::clock_domain [$inst findITerm CLK]]
  if {![dict exists $ports_by_domain $domain]} {
    error "scan stitch: [$inst getName] is clocked from $domain, which has no chain"
  }
  if {$domain ni $domain_order} {
    lappend domain_order $domain
  }
  dict incr domain_count $domain
}
set in_ports {}
set out_ports {}
foreach domain $domain_order {
  lassign [dict get $ports_by_domain $domain] domain_in domain_out
  lappend in_ports {*}$domain_in
  lappend out_ports {*}$domain_out
}

# Pair the spare flops of each reg_clk cluster
set pair_members [dict create]
foreach inst [scan::flops $block] {
  if {[regexp {^spare_(c[0-9]+)_flop_[0-9]+$} [$inst getName] -> cluster]
      && [scan::clock_domain [$inst findITerm CLK]] eq "reg_clk"} {
    dict lappend pair_members $cluster [$inst getName]
  }
}
set pairs {}
dict for {cluster members} $pair_members {
  if {[llength $members] != 2} {
    error "scan stitch: spare cluster $cluster has [llength $members] reg_clk flops, not a pair"
  }
  lappend pairs [lsort -dictionary $members]
}

# Stitch by place
# A chain may not end on a synchronizer's first stage, and a pair of spare
# flops stays together away from the chain ends.
set pair_gap $::env(UNIT_SPARE_PAIR_END_GAP)
set chains [scan::stitch $block [llength $in_ports] $in_ports $out_ports \
  $::env(SCAN_MAX_LENGTH) $::env(SCAN_END_AVOID) $::env(SCAN_OUT_BUFFER) $pairs $pair_gap]

# Refuse a chain on the wrong ports
foreach chain $chains in_port $in_ports {
  set first [$block findInst [lindex $chain 0]]
  set domain [scan::clock_domain [$first findITerm CLK]]
  if {$in_port ni [lindex [dict get $ports_by_domain $domain] 0]} {
    error "scan stitch: the chain on $in_port runs through $domain flops"
  }
  foreach name $chain {
    if {[scan::clock_domain [[$block findInst $name] findITerm CLK]] ne $domain} {
      error "scan stitch: the chain on $in_port crosses into another clock domain at $name"
    }
  }
  puts "scan stitch: $in_port, [llength $chain] $domain flops, ends on [lindex $chain end]"
}
dict for {domain count} $domain_count {
  puts "scan stitch: $count flops on $domain"
}

# Refuse a spare pair split or near a chain end
foreach pair $pairs {
  set placed 0
  foreach chain $chains in_port $in_ports {
    set position [lsearch -exact $chain [lindex $pair 0]]
    if {$position < 0} {
      continue
    }
    if {[lindex $chain $position+1] ne [lindex $pair 1]} {
      error "scan stitch: the spare pair $pair is split on $in_port"
    }
    if {$position < $pair_gap || [llength $chain] - $position - 2 < $pair_gap} {
      error "scan stitch: the spare pair $pair stands within $pair_gap flops of an end of $in_port"
    }
    set placed 1
  }
  if {!$placed} {
    error "scan stitch: the spare pair $pair is in no chain"
  }
}
puts "scan stitch: [llength $pairs] spare pairs stitched together, each at least $pair_gap flops from the ends of its chain"
spare::check $block $out/spares.tsv "scan stitch"

# Record the chains in port order
# Line numbers in the file count from chain 32 of the unit.
set by_port [dict create]
foreach chain $chains in_port $in_ports {
  dict set by_port $in_port $chain
}
scan::write_chains [lmap in_port [lsort -dictionary [dict keys $by_port]] {dict get $by_port $in_port}] $out/scan_chains.tsv
global_connect

# Write the checkpoint
write_db $out/5_scan_stitch.odb
write_def $out/5_scan_stitch.def
