# Unit scan swap

source $::env(FLOW_DIR)/common/scan.tcl
set out $::env(UNIT_BUILD)
read_db $out/2_pdn.odb
set block [ord::get_db_block]

# Swap every flop of the top for its scan twin
# The tiles are hardened blocks with their own chains and stay as they are.
set swapped [scan::swap $block $::env(SCAN_ENABLE_PORT)]
puts "scan swap: $swapped flops take their scan twins"
global_connect

# Refuse a flop left without scan
foreach inst [scan::flops $block] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    error "scan swap: [$inst getName] is still a plain flop"
  }
}

# Write the checkpoint
write_db $out/3_scan_swap.odb
write_def $out/3_scan_swap.def
