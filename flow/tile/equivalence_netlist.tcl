# Tile netlist for the equivalence check

set out $::env(TILE_BUILD)
read_db $out/$::env(EQUIV_SOURCE).odb
set block [ord::get_db_block]

# Take the scan outputs off
# The RTL ties them low and the chains drive them, so they cannot be
# compared. The scan inputs stay, and the check holds scan_en at 0.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match $::env(SCAN_OUT_PORT)* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != $::env(SCAN_CHAINS)} {
  error "equivalence netlist: $removed scan outputs found, $::env(SCAN_CHAINS) expected"
}
write_verilog $::env(EQUIV_NETLIST)
