# Tile scan stitch

source $::env(FLOW_DIR)/common/scan.tcl
set out $::env(TILE_BUILD)
read_db $out/4_1_spares.odb
set block [ord::get_db_block]

# Stitch the chains by place
set chain_count $::env(SCAN_CHAINS)
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend in_ports "$::env(SCAN_IN_PORT)\[$chain\]"
  lappend out_ports "$::env(SCAN_OUT_PORT)\[$chain\]"
}
set chains [scan::stitch $block $chain_count $in_ports $out_ports \
  $::env(SCAN_MAX_LENGTH) $::env(SCAN_END_AVOID) $::env(SCAN_OUT_BUFFER)]
global_connect
foreach chain $chains in_port $in_ports {
  puts "scan stitch: $in_port carries [llength $chain] flops"
}
scan::write_chains $chains $out/scan_chains.tsv

# Refuse a flop left out of the chains
set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
set flop_count [llength [scan::flops $block]]
if {$stitched != $flop_count} {
  error "scan stitch: $stitched of $flop_count flops are in a chain"
}

# Write the checkpoint
write_db $out/5_scan_stitch.odb
write_def $out/5_scan_stitch.def
